// Memory BIST controller. A March C- test runs over 2048 addresses on every
// SRAM wrapper at once, one access per cycle. Each wrapper takes only the
// addresses below its depth and compares its own read data the cycle after a
// read. A run starts while mbist_start is high in mbist mode, and done and fail
// hold until mbist_start falls, which also ends a run early.
module npu_mbist #(
    parameter LANES = 4
) (
    input              clk,
    input              rst_n,
    input              mbist_mode,
    input              mbist_start,
    output             mbist_done,
    output             mbist_fail,

    output             bist_sel,
    output             bist_en,
    output             bist_we,
    output [10:0]      bist_addr,
    output             bist_data,
    output             bist_cmp,
    output             bist_exp,
    input  [5+LANES:0] bist_err
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] RUN   = 2'd1;
    localparam [1:0] DRAIN = 2'd2;
    localparam [1:0] DONE  = 2'd3;

    reg        start_q;
    reg [1:0]  state_q;
    reg        drain_q;
    reg        error_q;
    reg        done_q;
    reg        fail_q;

    // Access in flight: element, second access of the element, address
    reg [2:0]  element_q;
    reg        second_q;
    reg [10:0] address_q;
    reg        access_q;
    reg        write_q;
    reg        data_q;
    reg        compare_q;
    reg        expect_q;

    // March C- elements
    //   0 up   w0        1 up   r0 w1      2 up   r1 w0
    //   3 down r0 w1     4 down r1 w0      5 up   r0
    wire two_ops      = (element_q != 3'd0) & (element_q != 3'd5);
    wire downward     = (element_q == 3'd3) | (element_q == 3'd4);
    wire last_address = downward ? (address_q == 11'd0) : (address_q == 11'd2047);
    wire op_last      = ~two_ops | second_q;
    wire element_last = op_last & last_address;
    wire run_last     = element_last & (element_q == 3'd5);

    // Next access
    wire [2:0]  next_element  = element_last ? element_q + 3'd1 : element_q;
    wire        next_second   = two_ops & ~second_q;
    wire        next_downward = (next_element == 3'd3) | (next_element == 3'd4);
    wire [10:0] next_start    = next_downward ? 11'd2047 : 11'd0;
    wire [10:0] next_step     = downward ? address_q - 11'd1 : address_q + 11'd1;
    wire [10:0] next_address  = ~op_last ? address_q : (element_last ? next_start : next_step);
    wire        next_write    = (next_element == 3'd0) | next_second;
    wire        next_odd      = (next_element == 3'd1) | (next_element == 3'd3);
    wire        next_even     = (next_element == 3'd2) | (next_element == 3'd4);
    wire        next_data     = next_second ? next_odd : next_even;

    wire start     = start_q & mbist_mode;
    wire error_now = |bist_err;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
        end else begin
            start_q <= mbist_start;
        end
    end

    // Run control
    always @(posedge clk) begin
        if (!rst_n) begin
            state_q   <= IDLE;
            drain_q   <= 1'b0;
            error_q   <= 1'b0;
            done_q    <= 1'b0;
            fail_q    <= 1'b0;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            address_q <= 11'd0;
            access_q  <= 1'b0;
            write_q   <= 1'b0;
            data_q    <= 1'b0;
        end else if (!start) begin
            state_q   <= IDLE;
            drain_q   <= 1'b0;
            error_q   <= 1'b0;
            done_q    <= 1'b0;
            fail_q    <= 1'b0;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            address_q <= 11'd0;
            access_q  <= 1'b0;
            write_q   <= 1'b0;
            data_q    <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    state_q  <= RUN;
                    access_q <= 1'b1;
                    write_q  <= 1'b1;
                end
                RUN: begin
                    error_q <= error_q | error_now;
                    if (run_last) begin
                        state_q  <= DRAIN;
                        access_q <= 1'b0;
                        write_q  <= 1'b0;
                    end else begin
                        element_q <= next_element;
                        second_q  <= next_second;
                        address_q <= next_address;
                        write_q   <= next_write;
                        data_q    <= next_data;
                    end
                end
                DRAIN: begin
                    // The last read is compared in the wrappers one cycle
                    // after it, and its error arrives one cycle later.
                    error_q <= error_q | error_now;
                    drain_q <= 1'b1;
                    if (drain_q) begin
                        state_q <= DONE;
                        done_q  <= 1'b1;
                        fail_q  <= error_q | error_now;
                    end
                end
                default: begin
                    // DONE holds until mbist_start falls
                end
            endcase
        end
    end

    // Compare one cycle after each read
    always @(posedge clk) begin
        if (!rst_n) begin
            compare_q <= 1'b0;
            expect_q  <= 1'b0;
        end else begin
            compare_q <= access_q & ~write_q;
            expect_q  <= data_q;
        end
    end

    assign bist_sel   = mbist_mode;
    assign bist_en    = access_q;
    assign bist_we    = write_q;
    assign bist_addr  = address_q;
    assign bist_data  = data_q;
    assign bist_cmp   = compare_q;
    assign bist_exp   = expect_q;
    assign mbist_done = done_q;
    assign mbist_fail = fail_q;

endmodule
