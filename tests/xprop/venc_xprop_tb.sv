// ----------------------------------------------------------------------
// venc_xprop_tb.sv   four-state reset check of the venc netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module venc_xprop_tb;

  // ======================================================================
  // Constants
  // ======================================================================

  localparam real CORE_PERIOD  = 8.417;
  localparam real MEM_PERIOD   = 7.5;
  localparam real TX_PERIOD    = 13.468;

  localparam real RESET_NS     = 1000.0;
  localparam real SETTLE_NS    = 1000.0;
  localparam int  CHECK_CYCLES = 500;
  localparam int  REPORT_LIMIT = 10;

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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(MEM_PERIOD / 2.0)  mem_clk  = ~mem_clk;
  always #(TX_PERIOD / 2.0)   tx_clk   = ~tx_clk;

  // ======================================================================
  // Output checks
  // ======================================================================

  wire [3:0] control = {in_ready, out_valid, stat_frame_done, stat_overflow};

  bit         checking = 1'b0;
  int         samples  = 0;
  int         unknowns = 0;
  logic [3:0] held_value;

  task automatic report_unknown(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic sample_outputs();
    samples++;
    report_unknown("in_ready",        in_ready);
    report_unknown("out_valid",       out_valid);
    report_unknown("stat_frame_done", stat_frame_done);
    report_unknown("stat_overflow",   stat_overflow);
  endtask

  // Samples at every functional clock edge
  always @(posedge core_clk or posedge mem_clk or posedge tx_clk)
    if (checking)
      sample_outputs();

  // ======================================================================
  // Sequence
  // ======================================================================

  // The synchronizer and handshake flops have no reset and settle only
  // while the raw resets are held, so all three are held from time 0.
  initial begin
    #(RESET_NS);
    $display("xprop: outputs %b (in_ready, out_valid, frame_done, overflow) before release at %0.3f ns",
             control, $realtime);
    held_value = control;

    mem_rst_n  = 1'b1;
    tx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    #(SETTLE_NS);

    $display("xprop: checking from %0.3f ns for %0d core_clk cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("xprop: outputs %b at %0.3f ns, %0d samples, %0d unknown", control, $realtime, samples, unknowns);
    if (held_value !== 4'b0000 || unknowns != 0) begin
      if (held_value !== 4'b0000)
        $display("XPROP FAIL: control outputs were %b in reset, not their reset value 0", held_value);
      if (unknowns != 0)
        $display("XPROP FAIL: %0d samples of a control output were X or Z after reset", unknowns);
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule

// ======================================================================
// Flop model with a delay on Q
// ======================================================================

// The netlist has no delays, so Icarus carries a clock through buffers and
// clock gates in zero-time steps, and a flop late in the tree would capture
// the new value of a flop early in it. The runner renames the kit's model
// to sg13g2_dfrbpq_1_kit, and this cell adds 20 ps on Q so that every flop
// captures the old value.
module sg13g2_dfrbpq_1 (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B
);

  wire kit_q;

  sg13g2_dfrbpq_1_kit u_kit (
    .Q       (kit_q),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.020 Q = kit_q;

endmodule
