// ----------------------------------------------------------------------
// venc_idle_tb.sv   idle activity run of the venc netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module venc_idle_tb;

  // ======================================================================
  // Constants
  // ======================================================================

  localparam real CORE_PERIOD  = 8.417;
  localparam real MEM_PERIOD   = 7.5;
  localparam real TX_PERIOD    = 13.468;

  localparam int  RESET_CYCLES = 64;
  localparam int  SETTLE_NS    = 2000;
  localparam int  IDLE_NS      = 20000;

  // ======================================================================
  // Device under test
  // ======================================================================

  logic        mem_clk    = 1'b0;
  logic        mem_rst_n  = 1'b0;
  logic        tx_clk     = 1'b0;
  logic        tx_rst_n   = 1'b0;
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  wire         in_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         stat_frame_done;
  wire         stat_overflow;
  wire  [9:0]  scan_out;

  venc dut (
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_rst_n),
    .in_data         (32'h0),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .stat_frame_done (stat_frame_done),
    .stat_overflow   (stat_overflow),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (10'h0),
    .scan_out        (scan_out)
  );

  // ======================================================================
  // Clocks
  // ======================================================================

  // A speed grade gives its own core_clk period as +period_ns. The period
  // is kept out of the trace, because OpenROAD's VCD reader stops on a
  // real value whose identifier code starts with '#'.
  /*verilator tracing_off*/
  real   core_period = CORE_PERIOD;
  string period_text;
  /*verilator tracing_on*/

  initial begin
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    if (core_period <= 0.0) begin
      $display("IDLE FAIL: core_clk period '%s' is not a time in ns", period_text);
      $fatal(1);
    end
    $display("idle: core_clk period %0.3f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(MEM_PERIOD / 2.0) mem_clk = ~mem_clk;
  always #(TX_PERIOD / 2.0)  tx_clk  = ~tx_clk;

  // ======================================================================
  // Sequence
  // ======================================================================

  // The configuration after core_rst_n counts as taken, so the block is
  // idle as soon as the resets have released and the synchronizers settled.
  string dump_file = "venc_idle.vcd";

  initial begin
    void'($value$plusargs("dump=%s", dump_file));

    repeat (RESET_CYCLES) @(posedge core_clk);
    mem_rst_n  = 1'b1;
    tx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    #(SETTLE_NS);

    if (in_ready !== 1'b1)
      $display("idle: in_ready is %b after reset", in_ready);
    $display("idle: activity from %0.1f ns to %0.1f ns into %s", $realtime, $realtime + IDLE_NS, dump_file);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(IDLE_NS);

    if (out_valid !== 1'b0 || stat_frame_done !== 1'b0 || stat_overflow !== 1'b0) begin
      $display("IDLE FAIL: outputs moved without input (out_valid %b, frame_done %b, overflow %b)",
               out_valid, stat_frame_done, stat_overflow);
      $fatal(1);
    end
    $display("IDLE PASS");
    $finish;
  end

endmodule
