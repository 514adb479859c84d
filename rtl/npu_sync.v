// Two-flop synchronizer for single bits
module npu_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_q0;
    reg [WIDTH-1:0] sync_q1;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_q0 <= {WIDTH{1'b0}};
            sync_q1 <= {WIDTH{1'b0}};
        end else begin
            sync_q0 <= d;
            sync_q1 <= sync_q0;
        end
    end

    assign q = sync_q1;

endmodule
