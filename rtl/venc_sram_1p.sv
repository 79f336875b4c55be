// ----------------------------------------------------------------------
// venc_sram_1p.sv   single-port 512x32 SRAM with its clock gate
// ----------------------------------------------------------------------

module venc_sram_1p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  venc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // BIST port held inactive, A_DLY at its nominal setting
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // A_REN is low during a write, so the macro does not write through and
  // read_data keeps the last word read.
  read_data_held_by_write : assert property (
    @(posedge clk) enable && write |=> $stable(read_data));

endmodule
