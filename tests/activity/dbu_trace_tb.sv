// ============================================================================
// dbu_trace_tb.sv : bench wrapper that writes a waveform trace
// ============================================================================

`timescale 1ns/1ps

module dbu_trace_tb;

  dbu_tb bench ();

  string trace_file = "dbu_trace.fst";

  initial begin
    void'($value$plusargs("trace_file=%s", trace_file));
    $dumpfile(trace_file);
    $dumpvars(0, bench);
  end

endmodule
