// ----------------------------------------------------------------------
// venc_slice_buf.sv   ping-pong slice buffer of four SRAM macros
// ----------------------------------------------------------------------

module venc_slice_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        sb_wr_valid,
  input  logic [31:0] sb_wr_data,
  input  logic        sb_wr_slice_first,
  input  logic        sb_wr_slice_last,
  output logic        sb_wr_ready,
  input  logic        sb_wr_drop,

  output logic        rd_bank_full,
  output logic        rd_bank_first,
  output logic        rd_bank_last,
  output logic        other_bank_full,
  output logic        other_bank_first,
  input  logic [1:0]  rd_en,
  input  logic [8:0]  rd_addr0,
  input  logic [8:0]  rd_addr1,
  input  logic        rd_next_bank,
  output logic [31:0] rd_data0,
  output logic [31:0] rd_data1,
  input  logic        rd_slice_done,

  output logic        clock_enable
);

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic        rd_bank;
  logic        wr_bank;
  logic [1:0]  bank_full;
  logic [1:0]  bank_first;
  logic [1:0]  bank_last;
  logic [9:0]  wr_count;
  logic        accept;
  logic        swap;

  logic        stage_valid;
  logic [1:0]  stage_macro;
  logic [8:0]  stage_address;
  logic [31:0] stage_data;

  logic             slot_bank;
  logic [3:0]       read_delay;
  logic [3:0]       capture_enable;
  logic [1:0]       data_bank;
  logic [3:0][31:0] capture;

  logic [3:0]       macro_write;
  logic [3:0]       macro_read;
  logic [3:0]       macro_enable;
  logic [3:0][8:0]  macro_address;
  logic [3:0][31:0] macro_data;

  // ----------------------------------------------------------------------
  // Bank state
  // ----------------------------------------------------------------------

  assign wr_bank         = !rd_bank;
  assign rd_bank_full     = bank_full[rd_bank];
  assign rd_bank_first    = bank_first[rd_bank];
  assign rd_bank_last     = bank_last[rd_bank];
  assign other_bank_full  = bank_full[wr_bank];
  assign other_bank_first = bank_first[wr_bank];
  assign sb_wr_ready      = !bank_full[wr_bank];

  assign accept = sb_wr_valid && sb_wr_ready && !sb_wr_drop;

  // The banks swap in the same edge as the release when the write bank
  // is already full.
  assign swap = bank_full[wr_bank] && (!bank_full[rd_bank] || rd_slice_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank    <= 1'b1;
      bank_full  <= '0;
      bank_first <= '0;
      bank_last  <= '0;
      wr_count   <= '0;
    end else begin
      if (rd_slice_done) begin
        bank_full[rd_bank] <= 1'b0;
      end

      if (swap) begin
        rd_bank <= wr_bank;
      end

      if (sb_wr_drop) begin
        wr_count <= '0;
      end else if (accept) begin
        wr_count <= wr_count + 10'd1;

        if (wr_count == 10'd1023) begin
          bank_full[wr_bank]  <= 1'b1;
          bank_first[wr_bank] <= sb_wr_slice_first;
          bank_last[wr_bank]  <= sb_wr_slice_last;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------------

  // Word 32 b + p of macroblock j goes to macro (p xor b) & 1 at
  // 128 j + 16 b + p / 2, so the two words of an aligned pair and the DC
  // words of blocks 2 k and 2 k + 1 lie in different macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_macro   <= {wr_bank, wr_count[5] ^ wr_count[0]};
      stage_address <= wr_count[9:1];
      stage_data    <= sb_wr_data;
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  // Macro 2 k + i is macro i of bank k. A slot reads one bank, the next
  // one only for the first words of the next slice.
  assign slot_bank = rd_next_bank ? wr_bank : rd_bank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      macro_write[i] = stage_valid && stage_macro == 2'(i);
    end

    macro_read[0] = rd_en[0] && !slot_bank;
    macro_read[1] = rd_en[1] && !slot_bank;
    macro_read[2] = rd_en[0] && slot_bank;
    macro_read[3] = rd_en[1] && slot_bank;

    macro_enable = macro_write | macro_read;

    macro_address[0] = macro_write[0] ? stage_address : rd_addr0;
    macro_address[1] = macro_write[1] ? stage_address : rd_addr1;
    macro_address[2] = macro_write[2] ? stage_address : rd_addr0;
    macro_address[3] = macro_write[3] ? stage_address : rd_addr1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_macro
    venc_sram_1p u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (macro_enable[i]),
      .write       (macro_write[i]),
      .address     (macro_address[i]),
      .write_data  (stage_data),
      .read_data   (macro_data[i])
    );
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // The macro's clock-to-output exceeds the cycle at the slow corner, so
  // its data goes straight into these registers beside the pins, which
  // load two edges after the read. The paths from the macro clock pins to
  // them are multicycle paths of 2, and the macro is left idle in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay     <= '0;
      capture_enable <= '0;
    end else begin
      read_delay     <= macro_read;
      capture_enable <= read_delay;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (capture_enable[i]) begin
        capture[i] <= macro_data[i];
      end
    end
  end

  // bank of each port's captured data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bank <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (capture_enable[i] || capture_enable[i + 2]) begin
          data_bank[i] <= capture_enable[i + 2];
        end
      end
    end
  end

  assign rd_data0 = data_bank[0] ? capture[2] : capture[0];
  assign rd_data1 = data_bank[1] ? capture[3] : capture[1];

  // ----------------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------------

  assign clock_enable = sb_wr_valid
                     || sb_wr_drop
                     || stage_valid
                     || rd_en != 2'b00
                     || read_delay != 4'b0000
                     || capture_enable != 4'b0000
                     || rd_slice_done
                     || swap;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The read bank is never written, so no macro sees a read and a write
  // in one cycle.
  one_access_per_macro : assert property (
    @(posedge clk) disable iff (!rst_n) (macro_write & macro_read) == 4'b0000);

  next_bank_only_when_full : assert property (
    @(posedge clk) disable iff (!rst_n) !(rd_en != 2'b00 && rd_next_bank) || other_bank_full);

  // A macro is neither read nor written in the cycle after its read, so
  // its output holds until the capture.
  no_access_after_read : assert property (
    @(posedge clk) disable iff (!rst_n) (read_delay & macro_enable) == 4'b0000);

  capture_two_after_read : assert property (
    @(posedge clk) disable iff (!rst_n) (capture_enable & ~$past(macro_read, 2)) == 4'b0000);

endmodule
