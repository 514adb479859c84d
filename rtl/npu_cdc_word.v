// One word crossing between two clock domains by toggle handshake with held
// data. The sending end holds the word and flips its toggle. The receiving end
// sees the toggle through a synchronizer, copies the held word into a stage and
// returns the toggle as the acknowledge. It presents the word three cycles
// after staging, so that a reset of the sending end, which can change the held
// word while it is being staged, reaches the receiving end first and cancels it.
module npu_cdc_word #(
    parameter WIDTH = 8
) (
    input              src_clk,
    input              src_rst_n,
    input              src_send,
    input  [WIDTH-1:0] src_data,
    output             src_busy,

    input              dst_clk,
    input              dst_rst_n,
    output             dst_valid,
    output [WIDTH-1:0] dst_data
);

    reg             src_toggle_q;
    reg [WIDTH-1:0] src_hold_q;
    wire            src_ack;

    reg             dst_ack_q;
    reg [2:0]       dst_pending_q;
    reg [WIDTH-1:0] dst_stage_q;
    wire            dst_toggle;

    // Sending end
    npu_sync u_ack_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (dst_ack_q),
        .q     (src_ack)
    );

    assign src_busy = ~src_rst_n | (src_toggle_q ^ src_ack);

    always @(posedge src_clk) begin
        if (!src_rst_n) begin
            src_toggle_q <= 1'b0;
            src_hold_q   <= {WIDTH{1'b0}};
        end else if (src_send & ~src_busy) begin
            src_toggle_q <= ~src_toggle_q;
            src_hold_q   <= src_data;
        end
    end

    // Receiving end
    npu_sync u_toggle_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (src_toggle_q),
        .q     (dst_toggle)
    );

    wire dst_new = dst_toggle ^ dst_ack_q;

    always @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_ack_q     <= 1'b0;
            dst_pending_q <= 3'b000;
            dst_stage_q   <= {WIDTH{1'b0}};
        end else begin
            dst_ack_q     <= dst_toggle;
            dst_pending_q <= {dst_pending_q[1:0], dst_new};
            if (dst_new)
                dst_stage_q <= src_hold_q;
        end
    end

    assign dst_valid = dst_pending_q[2];
    assign dst_data  = dst_stage_q;

endmodule
