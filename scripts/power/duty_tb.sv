// ============================================================================
// duty_tb.sv    The bench with a value trace of the design, for bank_duty.py
// ============================================================================

module duty_tb;

  termite_rop_tb bench ();

  initial begin
    string trace_file;
    if (!$value$plusargs("trace=%s", trace_file)) trace_file = "duty.vcd";
    $dumpfile(trace_file);
    $dumpvars(0, bench.dut);
  end

endmodule
