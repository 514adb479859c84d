// Scan shift through all eight chains of the gate-level raiatea_npu
`timescale 1ns/1ps
module scan_shift_tb;
  localparam DEPTH = 8192;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  // Both clocks at the scan period, ring_clk shifted by 3.3 ns
  always #5.0 core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire        pix_ready;
  wire        wld_ready;
  wire [63:0] res_data;
  wire        res_first;
  wire        res_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire        mbist_done;
  wire        mbist_fail;

  // Resets held asserted, so the reset synchronizers are known too
  raiatea_npu dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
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
    .res_ready      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Chain settings
  // Each chain gets its own pseudo-random stream. Once the chain is full,
  // scan_out repeats it delayed by the length, and inverted where the chain
  // has an odd number of inverting stages.
  integer length [0:7];
  integer invert [0:7];
  integer extra;
  integer cycles;
  reg     configured = 1'b0;
  reg     bad_arguments = 1'b0;
  reg [8*16:1] name;
  integer value;
  integer chain;

  initial begin
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        bad_arguments = 1'b1;
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        bad_arguments = 1'b1;
      invert[chain] = value;
    end
    if (!$value$plusargs("extra=%d", extra))
      extra = 256;

    // The longest chain, then extra bits out of every chain
    cycles = 0;
    for (chain = 0; chain < 8; chain = chain + 1)
      if (length[chain] > cycles)
        cycles = length[chain];
    cycles = cycles + extra;
    if (cycles > DEPTH || bad_arguments) begin
      $display("simulation FAIL: bad chain settings (need +lengthN and +invertN for N = 0 to 7, at most %0d cycles)", DEPTH);
      $finish;
    end
    configured = 1'b1;
  end

  // Sent bits of every chain, by cycle
  reg history [0:8*DEPTH-1];
  reg [7:0] finished = 8'd0;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_chain
      wire clock = (index == 7) ? ring_clk : core_clk;
      reg [31:0] lfsr;
      reg expected;
      integer cycle;
      integer compared;
      integer errors;
      integer first_error;

      // Compare on the falling edge, then drive the next bit, so every bit is
      // stable half a period before the edge that takes it.
      initial begin
        wait (configured);
        lfsr = 32'hace1_2461 ^ (index * 32'h9e37_79b9);
        compared = 0;
        errors = 0;
        first_error = -1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
          if (cycle >= length[index]) begin
            expected = history[index * DEPTH + cycle - length[index]] ^ invert[index][0];
            compared = compared + 1;
            if (scan_out[index] !== expected) begin
              errors = errors + 1;
              if (first_error < 0)
                first_error = cycle;
            end
          end
          history[index * DEPTH + cycle] = lfsr[0];
          scan_in[index] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
          @(posedge clock);
          @(negedge clock);
        end
        finished[index] = 1'b1;
      end
    end
  endgenerate

  // Report
  integer failed;
  initial begin
    wait (finished == 8'hff);
    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1)
      report(chain);
    if (failed == 0)
      $display("simulation PASS: 8 chains, %0d cycles", cycles);
    else
      $display("simulation FAIL: %0d of 8 chains", failed);
    $finish;
  end

  task report;
    input integer chain_number;
    integer compared_bits;
    integer error_bits;
    integer first_bad;
    begin
      case (chain_number)
        0: begin compared_bits = g_chain[0].compared; error_bits = g_chain[0].errors; first_bad = g_chain[0].first_error; end
        1: begin compared_bits = g_chain[1].compared; error_bits = g_chain[1].errors; first_bad = g_chain[1].first_error; end
        2: begin compared_bits = g_chain[2].compared; error_bits = g_chain[2].errors; first_bad = g_chain[2].first_error; end
        3: begin compared_bits = g_chain[3].compared; error_bits = g_chain[3].errors; first_bad = g_chain[3].first_error; end
        4: begin compared_bits = g_chain[4].compared; error_bits = g_chain[4].errors; first_bad = g_chain[4].first_error; end
        5: begin compared_bits = g_chain[5].compared; error_bits = g_chain[5].errors; first_bad = g_chain[5].first_error; end
        6: begin compared_bits = g_chain[6].compared; error_bits = g_chain[6].errors; first_bad = g_chain[6].first_error; end
        default: begin compared_bits = g_chain[7].compared; error_bits = g_chain[7].errors; first_bad = g_chain[7].first_error; end
      endcase
      if (error_bits == 0 && compared_bits > 0) begin
        $display("chain %0d PASS: %0d flops, scan_out %0s, %0d bits compared", chain_number,
                 length[chain_number], invert[chain_number] ? "inverted" : "true", compared_bits);
      end else begin
        failed = failed + 1;
        $display("chain %0d FAIL: %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain_number,
                 length[chain_number], error_bits, compared_bits, first_bad);
      end
    end
  endtask

  // Watchdog
  initial begin
    #(20.0 * DEPTH + 1000.0);
    $display("simulation FAIL: watchdog, chains finished %b", finished);
    $finish;
  end
endmodule
