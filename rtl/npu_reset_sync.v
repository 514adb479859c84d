// Reset synchronizer: asserted asynchronously, released after two clock edges
module npu_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg sync_q0;
    reg sync_q1;

    // These two are the only flops in the design with an asynchronous clear.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_q0 <= 1'b0;
            sync_q1 <= 1'b0;
        end else begin
            sync_q0 <= 1'b1;
            sync_q1 <= sync_q0;
        end
    end

    // Scan test drives the reset straight from the pin
    assign rst_n_out = test_mode ? rst_n_in : sync_q1;

endmodule
