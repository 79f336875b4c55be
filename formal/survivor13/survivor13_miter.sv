// ----------------------------------------------------------------------
// survivor13_miter.sv   slice buffer against its survivor 13 mutant
// ----------------------------------------------------------------------

module survivor13_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sb_wr_valid,
  input  logic [31:0] sb_wr_data,
  input  logic        sb_wr_slice_first,
  input  logic        sb_wr_slice_last,
  input  logic        sb_wr_drop,
  input  logic [1:0]  rd_en,
  input  logic [8:0]  rd_addr0,
  input  logic [8:0]  rd_addr1,
  input  logic        rd_next_bank,
  input  logic        rd_slice_done,

  input  logic [3:0][31:0] read_word,
  input  logic [7:0][31:0] through_word
);

  // ----------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------

  logic        gold_sb_wr_ready;
  logic        gold_rd_bank_full;
  logic        gold_rd_bank_first;
  logic        gold_rd_bank_last;
  logic        gold_other_bank_full;
  logic        gold_other_bank_first;
  logic [31:0] gold_rd_data0;
  logic [31:0] gold_rd_data1;
  logic        gold_clock_enable;

  logic        mutant_sb_wr_ready;
  logic        mutant_rd_bank_full;
  logic        mutant_rd_bank_first;
  logic        mutant_rd_bank_last;
  logic        mutant_other_bank_full;
  logic        mutant_other_bank_first;
  logic [31:0] mutant_rd_data0;
  logic [31:0] mutant_rd_data1;
  logic        mutant_clock_enable;

  venc_slice_buf_gold gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .sb_wr_valid       (sb_wr_valid),
    .sb_wr_data        (sb_wr_data),
    .sb_wr_slice_first (sb_wr_slice_first),
    .sb_wr_slice_last  (sb_wr_slice_last),
    .sb_wr_ready       (gold_sb_wr_ready),
    .sb_wr_drop        (sb_wr_drop),
    .rd_bank_full      (gold_rd_bank_full),
    .rd_bank_first     (gold_rd_bank_first),
    .rd_bank_last      (gold_rd_bank_last),
    .other_bank_full   (gold_other_bank_full),
    .other_bank_first  (gold_other_bank_first),
    .rd_en             (rd_en),
    .rd_addr0          (rd_addr0),
    .rd_addr1          (rd_addr1),
    .rd_next_bank      (rd_next_bank),
    .rd_data0          (gold_rd_data0),
    .rd_data1          (gold_rd_data1),
    .rd_slice_done     (rd_slice_done),
    .clock_enable      (gold_clock_enable)
  );

  `MUTANT mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .sb_wr_valid       (sb_wr_valid),
    .sb_wr_data        (sb_wr_data),
    .sb_wr_slice_first (sb_wr_slice_first),
    .sb_wr_slice_last  (sb_wr_slice_last),
    .sb_wr_ready       (mutant_sb_wr_ready),
    .sb_wr_drop        (sb_wr_drop),
    .rd_bank_full      (mutant_rd_bank_full),
    .rd_bank_first     (mutant_rd_bank_first),
    .rd_bank_last      (mutant_rd_bank_last),
    .other_bank_full   (mutant_other_bank_full),
    .other_bank_first  (mutant_other_bank_first),
    .rd_en             (rd_en),
    .rd_addr0          (rd_addr0),
    .rd_addr1          (rd_addr1),
    .rd_next_bank      (rd_next_bank),
    .rd_data0          (mutant_rd_data0),
    .rd_data1          (mutant_rd_data1),
    .rd_slice_done     (rd_slice_done),
    .clock_enable      (mutant_clock_enable)
  );

  // ----------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------

  // Reset is asserted in the first cycle. The registers without reset
  // start from any values, the same in both copies.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (gold.capture == mutant.capture);
      assume (gold.macro_data == mutant.macro_data);
      assume (gold.stage_macro == mutant.stage_macro);
      assume (gold.stage_address == mutant.stage_address);
      assume (gold.stage_data == mutant.stage_data);
    end
  end

  // ----------------------------------------------------------------------
  // Memory contents
  // ----------------------------------------------------------------------

  // A read of macro i returns the free word read_word[i] in both copies.
  // This stands for any memory contents because both copies give every
  // macro the same enable, write, address and data, as asserted below.
  assign gold.\g_macro[0].u_sram.u_macro .read_word = read_word[0];
  assign gold.\g_macro[1].u_sram.u_macro .read_word = read_word[1];
  assign gold.\g_macro[2].u_sram.u_macro .read_word = read_word[2];
  assign gold.\g_macro[3].u_sram.u_macro .read_word = read_word[3];

  assign mutant.\g_macro[0].u_sram.u_macro .read_word = read_word[0];
  assign mutant.\g_macro[1].u_sram.u_macro .read_word = read_word[1];
  assign mutant.\g_macro[2].u_sram.u_macro .read_word = read_word[2];
  assign mutant.\g_macro[3].u_sram.u_macro .read_word = read_word[3];

`ifdef THROUGH_UNKNOWN
  assign gold.\g_macro[0].u_sram.u_macro .through_free = through_word[0];
  assign gold.\g_macro[1].u_sram.u_macro .through_free = through_word[1];
  assign gold.\g_macro[2].u_sram.u_macro .through_free = through_word[2];
  assign gold.\g_macro[3].u_sram.u_macro .through_free = through_word[3];

  assign mutant.\g_macro[0].u_sram.u_macro .through_free = through_word[4];
  assign mutant.\g_macro[1].u_sram.u_macro .through_free = through_word[5];
  assign mutant.\g_macro[2].u_sram.u_macro .through_free = through_word[6];
  assign mutant.\g_macro[3].u_sram.u_macro .through_free = through_word[7];
`endif

  // ----------------------------------------------------------------------
  // Port use
  // ----------------------------------------------------------------------

  // The quantizer takes rd_data1 only two cycles after rd_en[1], as
  // rate_port_use.sby proves, so it is compared then. EVERY_CYCLE compares
  // it in every cycle, which the mutant fails after a bank swap that is
  // not followed by a read of macro 3.
  logic [1:0] rd_en_1 = 2'b00;
  logic [1:0] rd_en_2 = 2'b00;
  logic       rd_data1_used;

  always_ff @(posedge clk) begin
    rd_en_1 <= rd_en;
    rd_en_2 <= rd_en_1;
  end

`ifdef EVERY_CYCLE
  assign rd_data1_used = 1'b1;
`else
  assign rd_data1_used = rd_en_2[1];
`endif

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  always_comb begin
    assert (gold_sb_wr_ready == mutant_sb_wr_ready);
    assert (gold_rd_bank_full == mutant_rd_bank_full);
    assert (gold_rd_bank_first == mutant_rd_bank_first);
    assert (gold_rd_bank_last == mutant_rd_bank_last);
    assert (gold_other_bank_full == mutant_other_bank_full);
    assert (gold_other_bank_first == mutant_other_bank_first);
    assert (gold_clock_enable == mutant_clock_enable);
    assert (gold_rd_data0 == mutant_rd_data0);
    if (rd_data1_used) begin
      assert (gold_rd_data1 == mutant_rd_data1);
    end
  end

  // ----------------------------------------------------------------------
  // State and macro pins
  // ----------------------------------------------------------------------

  // Every register but the output and capture register of macro 3 is the
  // same in both copies. These make the output checks inductive.
  always_comb begin
    assert (gold.rd_bank == mutant.rd_bank);
    assert (gold.bank_full == mutant.bank_full);
    assert (gold.bank_first == mutant.bank_first);
    assert (gold.bank_last == mutant.bank_last);
    assert (gold.wr_count == mutant.wr_count);
    assert (gold.stage_valid == mutant.stage_valid);
    assert (gold.stage_macro == mutant.stage_macro);
    assert (gold.stage_address == mutant.stage_address);
    assert (gold.stage_data == mutant.stage_data);
    assert (gold.read_pending == mutant.read_pending);
    assert (gold.read_bank == mutant.read_bank);
    assert (gold.data_bank == mutant.data_bank);
    assert (gold.capture[95:0] == mutant.capture[95:0]);
    assert (gold.macro_data[95:0] == mutant.macro_data[95:0]);
    assert (gold.macro_enable == mutant.macro_enable);
    assert (gold.macro_write == mutant.macro_write);
    assert (gold.macro_address == mutant.macro_address);
  end

endmodule
