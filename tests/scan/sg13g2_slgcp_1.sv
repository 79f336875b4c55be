// ----------------------------------------------------------------------
// sg13g2_slgcp_1.sv   kit clock gate model for simulation
// ----------------------------------------------------------------------

// Liberty gives this cell no function, so the cell models that are read
// from it leave it out.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
