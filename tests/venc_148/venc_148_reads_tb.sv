// ----------------------------------------------------------------------
// venc_148_reads_tb.sv   quantizer input words of the 148.5 MHz grade
// ----------------------------------------------------------------------

module venc_148_reads_tb;
  import venc_pkg::*;

  localparam int SLICES = 120;

  // ======================================================================
  // Clock and gates
  // ======================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic slice_enable;
  logic loop_enable;
  logic slice_clk;
  logic loop_clk;

  venc_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (1'b0),
    .gated_clk   (slice_clk)
  );

  venc_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (1'b0),
    .gated_clk   (loop_clk)
  );

  // ======================================================================
  // Slice buffer, rate controller and quantizer
  // ======================================================================

  logic             sb_wr_valid = 1'b0;
  logic [31:0]      sb_wr_data  = '0;
  logic             sb_wr_ready;
  venc_cfg_t        cfg_pending;
  logic             cfg_take;
  logic             rd_bank_full;
  logic             rd_bank_first;
  logic             rd_bank_last;
  logic             other_bank_full;
  logic             other_bank_first;
  logic [1:0]       rd_en;
  logic [8:0]       rd_addr0;
  logic [8:0]       rd_addr1;
  logic             rd_next_bank;
  logic             rd_slice_done;
  logic [31:0]      rd_data0;
  logic [31:0]      rd_data1;
  logic             word_valid;
  logic             word_macro;
  logic [7:0]       word_index;
  logic             word_held;
  logic             word_ahead;
  logic             held_next;
  logic             pass_load;
  logic             load_full;
  logic [0:0][4:0]  lane_step;
  logic [0:0][13:0] lane_length = '0;
  logic [0:0][5:0]  lane_peak   = '0;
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
  logic [9:0]       of_next_base = 10'd300;
  logic [0:0][11:0] lane_level0;
  logic [0:0][11:0] lane_level1;
  logic             pair_valid;
  logic [7:0]       pair_index;
  logic [11:0]      pair_level0;
  logic [11:0]      pair_level1;
  logic             pass_full;
  logic [4:0]       pass_step;

  venc_slice_buf u_slice_buf (
    .clk               (slice_clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .sb_wr_valid       (sb_wr_valid),
    .sb_wr_data        (sb_wr_data),
    .sb_wr_slice_first (1'b1),
    .sb_wr_slice_last  (1'b1),
    .sb_wr_ready       (sb_wr_ready),
    .sb_wr_drop        (1'b0),
    .rd_bank_full      (rd_bank_full),
    .rd_bank_first     (rd_bank_first),
    .rd_bank_last      (rd_bank_last),
    .other_bank_full   (other_bank_full),
    .other_bank_first  (other_bank_first),
    .rd_en             (rd_en),
    .rd_addr0          (rd_addr0),
    .rd_addr1          (rd_addr1),
    .rd_next_bank      (rd_next_bank),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .rd_slice_done     (rd_slice_done),
    .clock_enable      (slice_enable)
  );

  venc_rate u_rate (
    .clk              (loop_clk),
    .rst_n            (rst_n),
    .clock_enable     (loop_enable),
    .cfg_pending      (cfg_pending),
    .cfg_take         (cfg_take),
    .rd_bank_full     (rd_bank_full),
    .rd_bank_first    (rd_bank_first),
    .rd_bank_last     (rd_bank_last),
    .other_bank_full  (other_bank_full),
    .other_bank_first (other_bank_first),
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
    .lane_accum       (5'd0),
    .lane_backlog     (6'd0),
    .lane_pred        ('0),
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
    .of_rd_ptr        (10'd0)
  );

  venc_quant u_quant (
    .clk         (loop_clk),
    .rst_n       (rst_n),
    .cfg_take    (cfg_take),
    .cfg_pending (cfg_pending),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .word_valid  (word_valid),
    .word_macro  (word_macro),
    .word_index  (word_index),
    .word_held   (word_held),
    .word_ahead  (word_ahead),
    .held_next   (held_next),
    .pass_load   (pass_load),
    .load_full   (load_full),
    .lane_step   (lane_step),
    .lane_level0 (lane_level0),
    .lane_level1 (lane_level1),
    .pair_valid  (pair_valid),
    .pair_index  (pair_index),
    .pair_level0 (pair_level0),
    .pair_level1 (pair_level1),
    .pass_full   (pass_full),
    .pass_step   (pass_step)
  );

  // ======================================================================
  // Slices
  // ======================================================================

  // Word w of macroblock j of slice s carries {s mod 16, j, w} in bits
  // 13:0 and its inverse in bits 29:16.
  function automatic logic [13:0] tag_of(input int slice, input int mb, input int index);
    return {4'(slice), 2'(mb), 8'(index)};
  endfunction

  int written = 0;
  int write_count = 0;

  always @(posedge clk) begin
    if (rst_n && sb_wr_valid && sb_wr_ready) begin
      write_count = write_count + 1;
      if (write_count == 1024) begin
        write_count = 0;
        written     = written + 1;
      end
    end
  end

  always @(negedge clk) begin
    logic [13:0] tag;
    tag         = tag_of(written, write_count / 256, write_count % 256);
    sb_wr_valid = rst_n && written < SLICES + 2;
    sb_wr_data  = {2'b00, ~tag, 2'b00, tag};
  end

  // The first slice starts only once both banks are full, so that the
  // next slice is read ahead from the start.
  always @(negedge clk) begin
    if (rd_bank_full && other_bank_full)
      of_next_base = 10'd0;
  end

  // ======================================================================
  // Configuration and lanes
  // ======================================================================

  // Every slice is a frame, and each takes a new budget: at most 17 words
  // codes its first macroblock in fallback.
  function automatic venc_cfg_t random_config();
    venc_cfg_t config_word;
    config_word              = '0;
    config_word.width_mb     = 8'd4;
    config_word.height_mb    = 8'd1;
    config_word.budget_words = 9'($urandom_range(4) == 0 ? $urandom_range(12, 17) : $urandom_range(18, 80));
    config_word.q_min        = 5'd0;
    config_word.q_max        = 5'($urandom_range(4) == 0 ? 8 : 31);
    config_word.q_start      = 5'($urandom_range(0, 31));
    config_word.stride       = 2'($urandom_range(1, 3));
    config_word.credit       = 18'($urandom_range(3) == 0 ? 100 : 2000);
    config_word.luma         = {64{UNITY_WEIGHT}};
    config_word.chroma       = {64{UNITY_WEIGHT}};
    return config_word;
  endfunction

  // A new frame copy follows each take, as the parser's does.
  initial cfg_pending = random_config();

  always @(posedge clk) begin
    if (cfg_take)
      cfg_pending <= random_config();
  end

  always @(negedge clk) begin
    lane_length[0] = 14'($urandom_range(1) ? $urandom_range(270, 400) : $urandom_range(400, 3000));
    lane_peak[0]   = 6'($urandom_range(7) == 0 ? 31 : 5);
  end

  // ======================================================================
  // Checks
  // ======================================================================

  int  slice_read = 0;
  int  expected   = 0;
  int  words      = 0;
  int  passes     = 0;
  int  failures   = 0;
  bit  in_pass    = 1'b0;
  bit  full_pass  = 1'b0;

  int  close_full       = 0;
  int  close_fallback   = 0;
  int  ahead_full       = 0;
  int  ahead_fallback   = 0;
  int  kept_full        = 0;
  int  kept_fallback    = 0;
  int  take_full        = 0;
  int  take_fallback    = 0;
  int  ready_reencode   = 0;

  // The pass's macroblock and slice change at the decision, after its last
  // word and before the next pass's first one.
  always @(posedge loop_clk) begin
    if (rst_n && u_rate.decide && u_rate.close)
      slice_read <= slice_read + 1;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 10)
      $display("venc_148_reads: FAIL at %0t: %s", $time, text);
  endtask

  always @(posedge clk) begin
    logic [13:0] tag;
    if (rst_n && u_quant.in_valid) begin
      if (u_quant.in_index == 8'd0) begin
        if (in_pass)
          fail($sformatf("pass %0d ends after %0d words", passes, words));
        in_pass   = 1'b1;
        full_pass = pass_full;
        expected  = 0;
        words     = 0;
        passes++;
      end
      tag = tag_of(slice_read, int'(u_rate.mb), int'(u_quant.in_index));
      if (int'(u_quant.in_index) != expected)
        fail($sformatf("word %0d where %0d was due", u_quant.in_index, expected));
      if (u_quant.coefficient0 != tag || u_quant.coefficient1 != ~tag)
        fail($sformatf("word %0d of macroblock %0d of slice %0d: 0x%04h, 0x%04h expected", u_quant.in_index,
                       u_rate.mb, slice_read, u_quant.coefficient0, tag));
      words++;
      expected = full_pass ? expected + 1 : expected + 32;
      if (expected > 255) begin
        in_pass = 1'b0;
        if (words != (full_pass ? 256 : 8))
          fail($sformatf("pass %0d has %0d words", passes, words));
      end
    end
  end

  // the ways a pass starts
  always @(posedge loop_clk) begin
    if (rst_n && u_rate.decide && u_rate.proceed) begin
      if (u_rate.close) begin
        close_full     += int'(u_rate.full_next);
        close_fallback += int'(!u_rate.full_next);
      end else if (u_rate.commit) begin
        ahead_full     += int'(u_rate.full_next);
        ahead_fallback += int'(!u_rate.full_next);
      end else begin
        kept_full      += int'(u_rate.full_next);
        kept_fallback  += int'(!u_rate.full_next);
        ready_reencode += int'(u_rate.mb == 2'd3 && u_rate.next_ready);
      end
    end
    if (rst_n && u_rate.state == 2'd1) begin
      take_full     += int'(u_rate.full_take);
      take_fallback += int'(!u_rate.full_take);
    end
  end

  // ======================================================================
  // Run
  // ======================================================================

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (slice_read == SLICES);
    repeat (20) @(posedge clk);

    $display("venc_148_reads: %0d slices, %0d passes", slice_read, passes);
    $display("venc_148_reads: after a close %0d full and %0d fallback, after a commit %0d and %0d, after a re-encode %0d and %0d",
             close_full, close_fallback, ahead_full, ahead_fallback, kept_full, kept_fallback);
    $display("venc_148_reads: after a wait %0d full and %0d fallback, %0d re-encodes of a slice's last macroblock with the next slice read",
             take_full, take_fallback, ready_reencode);
    if (close_full == 0 || close_fallback == 0 || ahead_full == 0 || ahead_fallback == 0
        || kept_full == 0 || kept_fallback == 0 || take_full + take_fallback == 0 || ready_reencode == 0)
      fail("a way of starting a pass was not reached");
    if (failures == 0)
      $display("venc_148_reads: PASS");
    else
      $display("venc_148_reads: FAIL, %0d errors", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("venc_148_reads: FAIL, time-out");
    $finish;
  end

endmodule
