// ----------------------------------------------------------------------
// venc_dump.sv   activity dump around the top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module venc_dump;

  venc_tb bench ();

  // The testbench itself writes no files, so the dump is opened here.
  string dump_file = "venc_workload.vcd";

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
