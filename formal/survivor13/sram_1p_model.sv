// ----------------------------------------------------------------------
// sram_1p_model.sv   proof model of the 1P 512x32 macro
// ----------------------------------------------------------------------

// A_DOUT follows SRAM_1P_behavioral_bm_bist of the kit with the BIST port
// off, as the wrapper ties it. A write with A_REN high loads the written
// word, a write with A_REN low keeps the last word read, and with A_MEN
// low nothing changes. The array is left out. A read returns read_word,
// which the miter drives from a free input shared by the two copies of
// each macro.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  wire  [31:0] read_word;
  logic [31:0] through_word;
  logic [31:0] data_out;

  // Write-through word. THROUGH_UNKNOWN makes it a free input of its own
  // for each macro of each copy, for a macro whose output is undefined on
  // a write with A_REN high.
`ifdef THROUGH_UNKNOWN
  wire  [31:0] through_free;

  assign through_word = through_free;
`else
  assign through_word = (read_word & ~A_BM) | (A_DIN & A_BM);
`endif

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        data_out <= through_word;
      end
    end else if (A_MEN && A_REN) begin
      data_out <= read_word;
    end
  end

  assign A_DOUT = data_out;

endmodule
