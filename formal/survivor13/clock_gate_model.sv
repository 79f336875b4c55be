// ----------------------------------------------------------------------
// clock_gate_model.sv   proof model of the kit clock gate
// ----------------------------------------------------------------------

// The gate is a plain wire here. Every macro behind it also takes the
// gate's enable on A_MEN and does nothing with A_MEN low, so an extra
// clock edge changes no state.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
