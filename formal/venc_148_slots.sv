// ----------------------------------------------------------------------
// venc_148_slots.sv   slice-buffer read slots under the rate controller
// ----------------------------------------------------------------------

module venc_148_slots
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
  input  logic              sb_wr_drop
);

  // ----------------------------------------------------------------------
  // Rate controller and slice buffer
  // ----------------------------------------------------------------------

  logic             rate_enable;
  logic             slice_enable;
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
  logic             sb_wr_ready;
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
  logic             slice_rst_n;

  venc_rate u_rate (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (rate_enable),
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

  venc_slice_buf u_slice_buf (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .test_enable       (1'b0),
    .sb_wr_valid       (sb_wr_valid),
    .sb_wr_data        (sb_wr_data),
    .sb_wr_slice_first (sb_wr_slice_first),
    .sb_wr_slice_last  (sb_wr_slice_last),
    .sb_wr_ready       (sb_wr_ready),
    .sb_wr_drop        (sb_wr_drop),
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

  // ----------------------------------------------------------------------
  // History
  // ----------------------------------------------------------------------

  logic [3:0] macro_read;
  logic [3:0] read_1;
  logic [3:0] read_2;
  logic [3:0] read_3;
  logic       request_1;
  logic       started;

  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] data_1;
  logic [3:0][31:0] capture;
  logic [3:0][31:0] capture_1;

  assign macro_read = u_slice_buf.macro_read;
  assign macro_data = u_slice_buf.macro_data;
  assign capture    = u_slice_buf.capture;

  always_ff @(posedge clk) begin
    read_1    <= macro_read;
    read_2    <= read_1;
    read_3    <= read_2;
    request_1 <= rd_en != 2'b00;
    data_1    <= macro_data;
    capture_1 <= capture;
  end

  // Reset is asserted in the first cycle, and the history counts from
  // there. Later resets are free.
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (read_1 == 4'b0000 && read_2 == 4'b0000 && read_3 == 4'b0000);
      assume (!request_1);
    end
  end

  // The mutant run starts with bank 0 full and swapped in, the state that
  // 1,024 writes after reset reach, so that its base case sees reads.
`ifdef FILLED
  assign slice_rst_n = rst_n || !started;

  always_comb begin
    if (!started) begin
      assume (u_slice_buf.rd_bank == 1'b0 && u_slice_buf.bank_full == 2'b01);
      assume (u_slice_buf.wr_count == 10'd0 && !u_slice_buf.stage_valid);
      assume (u_slice_buf.read_delay == 4'b0000 && u_slice_buf.capture_enable == 4'b0000);
    end
  end
`else
  assign slice_rst_n = rst_n;
`endif

  // ----------------------------------------------------------------------
  // Slot rules
  // ----------------------------------------------------------------------

  always_comb begin
    if (started) begin

      // no macro read in two consecutive cycles
      assert ((macro_read & read_1) == 4'b0000);

      // A capture register changes only at the end of the second cycle
      // after its macro's read, and the macro's output has then held for
      // a cycle.
      for (int i = 0; i < 4; i++) begin
        assert (capture[i] == capture_1[i] || read_3[i]);
        assert (!read_2[i] || macro_data[i] == data_1[i]);
      end

      // A read request ends with its cycle, so the rate controller's
      // clock gate never holds one for longer.
      assert (rd_en == 2'b00 || rate_enable);
      assert (!(rd_en != 2'b00 && request_1));

      // reads of the next bank only when it is full
      assert (!(rd_en != 2'b00 && rd_next_bank) || other_bank_full);
    end
  end

  // ----------------------------------------------------------------------
  // Sequencer invariants
  // ----------------------------------------------------------------------

  // The induction needs these, because a pass's read sequence and the
  // tail count of its loop could otherwise overlap in unreachable states.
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
      assert (u_rate.state == 2'd0 || rd_bank_full);
      assert (!waiting || (!seq_active && tail == 4'd0));
      assert (!seq_active || tail == 4'd0 || tail == 4'd11);
      assert (!(seq_active && rd_en != 2'b00) || seq_aligned);
      assert (!(rd_en != 2'b00 && tail == 4'd0) || seq_active);
      assert (!(rd_en != 2'b00 && tail != 4'd0) || tail[0] || tail == 4'd8 || tail == 4'd10);
    end
  end

endmodule
