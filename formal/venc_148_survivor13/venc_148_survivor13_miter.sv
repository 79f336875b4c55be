// ----------------------------------------------------------------------
// venc_148_survivor13_miter.sv   grade slice buffer against survivor 13
// ----------------------------------------------------------------------

module venc_148_survivor13_miter
  import venc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  venc_cfg_t         cfg_pending,
  input  logic [0:0][13:0]  lane_length,
  input  logic [0:0][5:0]   lane_peak,
  input  logic [4:0]        lane_accum,
  input  logic [5:0]        lane_backlog,
  input  logic [2:0][11:0]  lane_pred,
  input  logic [9:0]        of_next_base,
  input  logic [9:0]        of_rd_ptr,
  input  logic              sb_wr_valid,
  input  logic [31:0]       sb_wr_data,
  input  logic              sb_wr_slice_first,
  input  logic              sb_wr_slice_last,
  input  logic              sb_wr_drop,

  input  logic [3:0][31:0]  read_word,
  input  logic [7:0][31:0]  through_word
);

  // ----------------------------------------------------------------------
  // Rate controller
  // ----------------------------------------------------------------------

  logic             rate_enable;
  logic             cfg_take;
  logic [1:0]       rd_en;
  logic [8:0]       rd_addr0;
  logic [8:0]       rd_addr1;
  logic             rd_next_bank;
  logic             rd_slice_done;
  logic             word_valid;
  logic             word_macro;
  logic [7:0]       word_index;
  logic             word_held;
  logic             word_ahead;
  logic             held_next;
  logic             pass_load;
  logic             load_full;
  logic [0:0][4:0]  lane_step;
  logic [4:0]       start_accum;
  logic [5:0]       start_backlog;
  logic [2:0][11:0] start_pred;
  logic             slice_start;
  logic             slice_first;
  logic [12:0]      slice_number;
  logic [8:0]       slice_budget;
  logic             dec_valid;
  logic             dec_commit;
  logic             dec_close;
  logic             dec_frame_last;

  logic             gold_rd_bank_full;
  logic             gold_rd_bank_first;
  logic             gold_rd_bank_last;
  logic             gold_other_bank_full;
  logic             gold_other_bank_first;

  // The rate controller sees the gold copy's bank flags, which the
  // mutant's are asserted equal to.
  venc_rate u_rate (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (rate_enable),
    .cfg_pending      (cfg_pending),
    .cfg_take         (cfg_take),
    .rd_bank_full     (gold_rd_bank_full),
    .rd_bank_first    (gold_rd_bank_first),
    .rd_bank_last     (gold_rd_bank_last),
    .other_bank_full  (gold_other_bank_full),
    .other_bank_first (gold_other_bank_first),
    .rd_en            (rd_en),
    .rd_addr0         (rd_addr0),
    .rd_addr1         (rd_addr1),
    .rd_next_bank     (rd_next_bank),
    .rd_slice_done    (rd_slice_done),
    .word_valid       (word_valid),
    .word_macro       (word_macro),
    .word_index       (word_index),
    .word_held        (word_held),
    .word_ahead       (word_ahead),
    .held_next        (held_next),
    .pass_load        (pass_load),
    .load_full        (load_full),
    .lane_step        (lane_step),
    .lane_length      (lane_length),
    .lane_peak        (lane_peak),
    .lane_accum       (lane_accum),
    .lane_backlog     (lane_backlog),
    .lane_pred        (lane_pred),
    .start_accum      (start_accum),
    .start_backlog    (start_backlog),
    .start_pred       (start_pred),
    .slice_start      (slice_start),
    .slice_first      (slice_first),
    .slice_number     (slice_number),
    .slice_budget     (slice_budget),
    .dec_valid        (dec_valid),
    .dec_commit       (dec_commit),
    .dec_close        (dec_close),
    .dec_frame_last   (dec_frame_last),
    .of_next_base     (of_next_base),
    .of_rd_ptr        (of_rd_ptr)
  );

  // ----------------------------------------------------------------------
  // Slice buffer copies
  // ----------------------------------------------------------------------

  logic        slice_rst_n;

  logic        gold_sb_wr_ready;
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

  `GOLD gold (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .test_enable       (1'b0),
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
    .rst_n             (slice_rst_n),
    .test_enable       (1'b0),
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
  // History
  // ----------------------------------------------------------------------

  logic [3:0] macro_read;
  logic [3:0] read_1;
  logic [3:0] read_2;
  logic       request_1;
  logic       started;

  assign macro_read = gold.macro_read;

  always_ff @(posedge clk) begin
    read_1    <= macro_read;
    read_2    <= read_1;
    request_1 <= rd_en != 2'b00;
  end

  // ----------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------

  // Reset is asserted in the first cycle, and later resets are free. The
  // registers without reset start from any values, the same in both
  // copies.
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (read_1 == 4'b0000 && read_2 == 4'b0000);
      assume (!request_1);
      assume (gold.capture == mutant.capture);
      assume (gold.macro_data == mutant.macro_data);
      assume (gold.stage_macro == mutant.stage_macro);
      assume (gold.stage_address == mutant.stage_address);
      assume (gold.stage_data == mutant.stage_data);
    end
  end

  // slice buffer out of the first reset in the self-checks
`ifdef FILLED
  assign slice_rst_n = rst_n || !started;
`else
  assign slice_rst_n = rst_n;
`endif

  // ----------------------------------------------------------------------
  // Self-checks
  // ----------------------------------------------------------------------

  // The self-checks and the cover start with one bank full and read and
  // the other empty, a state that writes after reset reach, so that the
  // base case sees macro 3 read or written.
`ifdef FILLED
  always_comb begin
    if (!started) begin
      assume (gold.bank_full == (gold.rd_bank ? 2'b10 : 2'b01));
      assume (gold.wr_count == 10'd0 && !gold.stage_valid);
      assume (gold.read_delay == 4'b0000 && gold.capture_enable == 4'b0000);
      assume (gold.rd_bank == mutant.rd_bank && gold.bank_full == mutant.bank_full);
      assume (gold.bank_first == mutant.bank_first && gold.bank_last == mutant.bank_last);
      assume (gold.wr_count == mutant.wr_count && gold.stage_valid == mutant.stage_valid);
      assume (gold.read_delay == mutant.read_delay && gold.capture_enable == mutant.capture_enable);
      assume (gold.data_bank == mutant.data_bank);
    end
  end

  // macro 3 output of the mutant apart from the gold copy's
  always_comb begin
    if (started) begin
      macro3_differs : cover (gold.macro_data[127:96] != mutant.macro_data[127:96]);
    end
  end
`endif

  // The read bank self-check keeps writes out of the read cycle itself, so
  // that its failure needs a write between a read and its capture.
`ifdef READ_BANK
  always_comb begin
    if (started) begin
      assume ((gold.macro_write & gold.macro_read) == 4'b0000);
    end
  end
`endif

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  // Every output is compared in every cycle, rd_data1 included, so the
  // quantizer takes the same word whichever cycle it reads.
  always_comb begin
    if (started) begin
      sb_wr_ready_equal      : assert (gold_sb_wr_ready == mutant_sb_wr_ready);
      rd_bank_full_equal     : assert (gold_rd_bank_full == mutant_rd_bank_full);
      rd_bank_first_equal    : assert (gold_rd_bank_first == mutant_rd_bank_first);
      rd_bank_last_equal     : assert (gold_rd_bank_last == mutant_rd_bank_last);
      other_bank_full_equal  : assert (gold_other_bank_full == mutant_other_bank_full);
      other_bank_first_equal : assert (gold_other_bank_first == mutant_other_bank_first);
      clock_enable_equal     : assert (gold_clock_enable == mutant_clock_enable);
      rd_data0_equal         : assert (gold_rd_data0 == mutant_rd_data0);
      rd_data1_equal         : assert (gold_rd_data1 == mutant_rd_data1);
    end
  end

  // The self-checks compare the outputs alone, so that a bad input fails
  // on them and not on an invariant that only serves the induction.
`ifndef OUTPUTS_ONLY

  // ----------------------------------------------------------------------
  // State and macro pins
  // ----------------------------------------------------------------------

  // Every register and macro pin is the same in both copies, and so are
  // all four capture registers. Only the output of macro 3 may differ,
  // and never from its read to its capture.
  always_comb begin
    if (started) begin
      assert (gold.rd_bank == mutant.rd_bank);
      assert (gold.bank_full == mutant.bank_full);
      assert (gold.bank_first == mutant.bank_first);
      assert (gold.bank_last == mutant.bank_last);
      assert (gold.wr_count == mutant.wr_count);
      assert (gold.stage_valid == mutant.stage_valid);
      assert (gold.stage_macro == mutant.stage_macro);
      assert (gold.stage_address == mutant.stage_address);
      assert (gold.stage_data == mutant.stage_data);
      assert (gold.read_delay == mutant.read_delay);
      assert (gold.capture_enable == mutant.capture_enable);
      assert (gold.data_bank == mutant.data_bank);
      assert (gold.macro_enable == mutant.macro_enable);
      assert (gold.macro_write == mutant.macro_write);
      assert (gold.macro_address == mutant.macro_address);
      assert (gold.macro_data[95:0] == mutant.macro_data[95:0]);
      capture_equal : assert (gold.capture == mutant.capture);

      if (gold.read_delay[3] || gold.capture_enable[3]) begin
        macro3_held_equal : assert (gold.macro_data[127:96] == mutant.macro_data[127:96]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slot rules
  // ----------------------------------------------------------------------

  // The slice buffer's own assertions and the slot proof's, restated on
  // the gold copy because the netlists lose them
  always_comb begin
    if (started && rst_n) begin
      assert ((gold.macro_write & macro_read) == 4'b0000);
      assert ((gold.read_delay & gold.macro_enable) == 4'b0000);
      assert ((gold.read_delay & ~read_1) == 4'b0000);
      assert ((gold.capture_enable & ~read_2) == 4'b0000);
      assert ((macro_read & read_1) == 4'b0000);
      assert (!(rd_en != 2'b00 && request_1));
      assert (!(rd_en != 2'b00 && rd_next_bank) || gold_other_bank_full);
    end
  end

  // ----------------------------------------------------------------------
  // Sequencer invariants
  // ----------------------------------------------------------------------

  // The induction needs these, because otherwise the reads of a pass and
  // the tail count of its loop could overlap in unreachable states.
  logic [3:0] tail;
  logic       seq_active;
  logic       seq_aligned;
  logic       waiting;             // WAIT or TAKE

  assign tail        = u_rate.tail;
  assign seq_active  = u_rate.seq_active;
  assign seq_aligned = u_rate.seq_full ? !u_rate.seq_index[0] : !u_rate.seq_index[5];
  assign waiting     = u_rate.state == 2'd0 || u_rate.state == 2'd1;

  always_comb begin
    if (started && rst_n) begin
      assert (tail <= 4'd11);
      assert (u_rate.state == 2'd0 || gold_rd_bank_full);
      assert (!waiting || (!seq_active && tail == 4'd0));
      assert (!seq_active || tail == 4'd0 || tail == 4'd11);
      assert (!(seq_active && rd_en != 2'b00) || seq_aligned);
      assert (!(rd_en != 2'b00 && tail == 4'd0) || seq_active);
      assert (!(rd_en != 2'b00 && tail != 4'd0) || tail[0] || tail == 4'd8 || tail == 4'd10);
    end
  end

`endif

endmodule
