// Four-state reset check: no control output of raiatea_npu is unknown after reset
`timescale 1ns/1ps
module reset_xcheck_tb;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  always #0.5555 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  wire        pix_ready;
  wire        wld_ready;
  wire [63:0] res_data;
  wire        res_first;
  wire        res_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [7:0]  scan_out;
  wire        mbist_done;
  wire        mbist_fail;

  raiatea_npu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_data       (64'd0),
    .pix_first      (1'b0),
    .pix_valid      (1'b0),
    .pix_ready      (pix_ready),
    .wld_data       (32'd0),
    .wld_first      (1'b0),
    .wld_valid      (1'b0),
    .wld_ready      (wld_ready),
    .res_data       (res_data),
    .res_first      (res_first),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // control outputs under check
  wire [14:0] control = {pix_ready, wld_ready, res_first, res_valid, ring_out_valid, scan_out, mbist_done, mbist_fail};

  integer errors = 0;
  integer cycle;
  reg apply_reset;

  initial begin
    apply_reset = !$test$plusargs("no_reset");

    // Both resets for four cycles of their own clock, from time zero
    if (apply_reset) begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    #40.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // From three ring cycles after release on, every control output is known
    #30.0;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("RESET_XCHECK FAIL at %0t: control outputs %b", $time, control);
      end
    end

    if (errors == 0)
      $display("RESET_XCHECK PASS: 15 control outputs known for 200 core cycles after reset");
    else
      $display("RESET_XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end
endmodule
