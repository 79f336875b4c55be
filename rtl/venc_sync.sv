// ----------------------------------------------------------------------
// venc_sync.sv   two-flop synchronizer for one bit
// ----------------------------------------------------------------------

module venc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // No reset: both stages settle while the raw reset is held.
  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
