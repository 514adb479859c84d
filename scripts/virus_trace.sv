// SAIF of the power-virus run, bound into the testbench
module virus_trace;

  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path))
      $fatal(1, "virus_trace: no +saif=FILE");
    $dumpfile(path);
    $dumpvars(0, raiatea_npu_tb.dut);
  end

endmodule

bind raiatea_npu_tb virus_trace u_virus_trace ();
