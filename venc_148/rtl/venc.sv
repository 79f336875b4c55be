// ----------------------------------------------------------------------
// venc.sv   Houlton-VENC encoder block top level
// ----------------------------------------------------------------------

module venc
  import venc_pkg::*;
#(
  parameter int TRIAL_LANES = 1
) (
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        stat_frame_done,
  output logic        stat_overflow,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // ------------------------------------------------------------------
  // Clock multiplexers
  // ------------------------------------------------------------------

  logic mem_root;
  logic core_root;
  logic tx_root;

  venc_clock_mux u_mem_clock_mux (
    .functional_clk (mem_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (mem_root)
  );

  venc_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_root)
  );

  venc_clock_mux u_tx_clock_mux (
    .functional_clk (tx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (tx_root)
  );

  // ------------------------------------------------------------------
  // Reset control
  // ------------------------------------------------------------------

  // Neighbour index of the core controller: 0 is mem_clk, 1 is tx_clk.
  logic       mem_reset_n;
  logic       mem_request;
  logic       mem_stop;
  logic       mem_hold;
  logic       mem_flush;
  logic       mem_ack;
  logic       core_reset_n;
  logic       core_request;
  logic       core_stop;
  logic [1:0] core_flush;
  logic [1:0] core_ack;
  logic       tx_reset_n;
  logic       tx_request;
  logic       tx_stop;
  logic       tx_flush;
  logic       tx_ack;

  venc_reset_ctrl #(
    .NEIGHBOURS (1)
  ) u_mem_reset (
    .clk               (mem_root),
    .scan_mode         (scan_mode),
    .raw_rst_n         (mem_rst_n),
    .rst_n             (mem_reset_n),
    .request           (mem_request),
    .stop              (mem_stop),
    .neighbour_ack     (core_ack[0]),
    .neighbour_request (core_request),
    .hold              (mem_hold),
    .flush             (mem_flush),
    .ack               (mem_ack)
  );

  venc_reset_ctrl #(
    .NEIGHBOURS (2)
  ) u_core_reset (
    .clk               (core_root),
    .scan_mode         (scan_mode),
    .raw_rst_n         (core_rst_n),
    .rst_n             (core_reset_n),
    .request           (core_request),
    .stop              (core_stop),
    .neighbour_ack     ({tx_ack, mem_ack}),
    .neighbour_request ({tx_request, mem_request}),
    .hold              (),
    .flush             (core_flush),
    .ack               (core_ack)
  );

  venc_reset_ctrl #(
    .NEIGHBOURS (1)
  ) u_tx_reset (
    .clk               (tx_root),
    .scan_mode         (scan_mode),
    .raw_rst_n         (tx_rst_n),
    .rst_n             (tx_reset_n),
    .request           (tx_request),
    .stop              (tx_stop),
    .neighbour_ack     (core_ack[1]),
    .neighbour_request (core_request),
    .hold              (),
    .flush             (tx_flush),
    .ack               (tx_ack)
  );

  // ------------------------------------------------------------------
  // Unit clock gates
  // ------------------------------------------------------------------

  logic parse_enable;
  logic dct_enable;
  logic slice_enable;
  logic loop_enable;
  logic vlc_enable;
  logic pack_enable;
  logic parse_clk;
  logic dct_clk;
  logic slice_clk;
  logic loop_clk;
  logic vlc_clk;
  logic pack_clk;

  venc_clock_gate u_parse_gate (
    .clk         (core_root),
    .enable      (parse_enable),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  venc_clock_gate u_dct_gate (
    .clk         (core_root),
    .enable      (dct_enable),
    .test_enable (scan_en),
    .gated_clk   (dct_clk)
  );

  venc_clock_gate u_slice_gate (
    .clk         (core_root),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // The quantizer and the lanes run only inside passes that the rate
  // controller starts, so they share its gate.
  venc_clock_gate u_loop_gate (
    .clk         (core_root),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  venc_clock_gate u_vlc_gate (
    .clk         (core_root),
    .enable      (vlc_enable),
    .test_enable (scan_en),
    .gated_clk   (vlc_clk)
  );

  venc_clock_gate u_pack_gate (
    .clk         (core_root),
    .enable      (pack_enable),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // ------------------------------------------------------------------
  // Input FIFO
  // ------------------------------------------------------------------

  logic        parse_flush;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;

  venc_in_fifo u_in_fifo (
    .test_enable (scan_en),
    .mem_clk     (mem_root),
    .mem_rst_n   (mem_reset_n),
    .mem_stop    (mem_stop),
    .mem_hold    (mem_hold),
    .mem_flush   (mem_flush),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .core_clk    (core_root),
    .core_rst_n  (core_reset_n),
    .core_stop   (core_stop),
    .core_flush  (core_flush[0]),
    .flush       (parse_flush),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  // ------------------------------------------------------------------
  // Parser
  // ------------------------------------------------------------------

  logic        smp_valid;
  logic [19:0] smp_data;
  logic        smp_frame_first;
  logic        smp_frame_last;
  logic        smp_ready;
  logic        frame_drop;
  venc_cfg_t   cfg_pending;
  logic        cfg_take;
  logic        parse_overflow;

  venc_parse u_parse (
    .clk             (parse_clk),
    .rst_n           (core_reset_n),
    .flush           (parse_flush),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_frame_first (smp_frame_first),
    .smp_frame_last  (smp_frame_last),
    .smp_ready       (smp_ready),
    .frame_drop      (frame_drop),
    .cfg_pending     (cfg_pending),
    .cfg_take        (cfg_take),
    .parse_overflow  (parse_overflow),
    .clock_enable    (parse_enable)
  );

  // ------------------------------------------------------------------
  // DCT
  // ------------------------------------------------------------------

  logic        sb_wr_valid;
  logic [31:0] sb_wr_data;
  logic        sb_wr_slice_first;
  logic        sb_wr_slice_last;
  logic        sb_wr_ready;
  logic        sb_wr_drop;

  venc_dct u_dct (
    .clk               (dct_clk),
    .rst_n             (core_reset_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_frame_first   (smp_frame_first),
    .smp_frame_last    (smp_frame_last),
    .smp_ready         (smp_ready),
    .frame_drop        (frame_drop),
    .sb_wr_valid       (sb_wr_valid),
    .sb_wr_data        (sb_wr_data),
    .sb_wr_slice_first (sb_wr_slice_first),
    .sb_wr_slice_last  (sb_wr_slice_last),
    .sb_wr_ready       (sb_wr_ready),
    .sb_wr_drop        (sb_wr_drop),
    .clock_enable      (dct_enable)
  );

  // ------------------------------------------------------------------
  // Slice buffer
  // ------------------------------------------------------------------

  logic        rd_bank_full;
  logic        rd_bank_first;
  logic        rd_bank_last;
  logic        other_bank_full;
  logic        other_bank_first;
  logic [1:0]  rd_en;
  logic [8:0]  rd_addr0;
  logic [8:0]  rd_addr1;
  logic        rd_next_bank;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;
  logic        rd_slice_done;

  venc_slice_buf u_slice_buf (
    .clk               (slice_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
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

  // ------------------------------------------------------------------
  // Quantizer loop
  // ------------------------------------------------------------------

  logic                                word_valid;
  logic                                word_macro;
  logic [7:0]                          word_index;
  logic                                word_held;
  logic                                word_ahead;
  logic                                held_next;
  logic                                pass_load;
  logic                                load_full;
  logic [TRIAL_LANES-1:0][4:0]         lane_step;
  logic [TRIAL_LANES-1:0][11:0]        lane_level0;
  logic [TRIAL_LANES-1:0][11:0]        lane_level1;
  logic                                pair_valid;
  logic [7:0]                          pair_index;
  logic [11:0]                         pair_level0;
  logic [11:0]                         pair_level1;
  logic                                pass_full;
  logic [4:0]                          pass_step;
  logic [TRIAL_LANES-1:0][13:0]        lane_length;
  logic [TRIAL_LANES-1:0][5:0]         lane_peak;
  logic [TRIAL_LANES-1:0][4:0]         lane_accum;
  logic [TRIAL_LANES-1:0][5:0]         lane_backlog;
  logic [TRIAL_LANES-1:0][2:0][11:0]   lane_pred;
  logic [4:0]                          start_accum;
  logic [5:0]                          start_backlog;
  logic [2:0][11:0]                    start_pred;
  logic                                slice_start;
  logic                                slice_first;
  logic [12:0]                         slice_number;
  logic [8:0]                          slice_budget;
  logic                                dec_valid;
  logic                                dec_commit;
  logic                                dec_close;
  logic                                dec_frame_last;
  logic [9:0]                          of_next_base;
  logic [9:0]                          of_rd_ptr;

  venc_quant #(
    .TRIAL_LANES (TRIAL_LANES)
  ) u_quant (
    .clk            (loop_clk),
    .rst_n          (core_reset_n),
    .cfg_take       (cfg_take),
    .cfg_pending    (cfg_pending),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .word_valid     (word_valid),
    .word_macro     (word_macro),
    .word_index     (word_index),
    .word_held      (word_held),
    .word_ahead     (word_ahead),
    .held_next      (held_next),
    .pass_load      (pass_load),
    .load_full      (load_full),
    .lane_step      (lane_step),
    .lane_level0    (lane_level0),
    .lane_level1    (lane_level1),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .pair_level0    (pair_level0),
    .pair_level1    (pair_level1),
    .pass_full      (pass_full),
    .pass_step      (pass_step)
  );

  for (genvar k = 0; k < TRIAL_LANES; k++) begin : g_lane

    venc_lane u_lane (
      .clk           (loop_clk),
      .rst_n         (core_reset_n),
      .pass_load     (pass_load),
      .start_accum   (start_accum),
      .start_backlog (start_backlog),
      .start_pred    (start_pred),
      .pair_valid    (pair_valid),
      .pair_index    (pair_index),
      .pass_full     (pass_full),
      .level0        (lane_level0[k]),
      .level1        (lane_level1[k]),
      .mb_length     (lane_length[k]),
      .accum         (lane_accum[k]),
      .backlog       (lane_backlog[k]),
      .peak          (lane_peak[k]),
      .pred          (lane_pred[k])
    );

  end

  // Lane 0 prices the step that is coded, so the committed state comes
  // from it alone.
  venc_rate #(
    .TRIAL_LANES (TRIAL_LANES)
  ) u_rate (
    .clk              (loop_clk),
    .rst_n            (core_reset_n),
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
    .lane_accum       (lane_accum[0]),
    .lane_backlog     (lane_backlog[0]),
    .lane_pred        (lane_pred[0]),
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

  // ------------------------------------------------------------------
  // Coder and packer
  // ------------------------------------------------------------------

  logic        code_valid;
  logic [53:0] code_bits;
  logic [5:0]  code_length;
  logic        code_slice_start;
  logic        code_dec_valid;
  logic        code_dec_commit;
  logic        code_dec_close;
  logic        code_dec_frame_last;
  logic        code_slice_first;
  logic [12:0] code_slice_number;
  logic [8:0]  code_slice_budget;
  logic        of_wr_en;
  logic [8:0]  of_wr_addr;
  logic [31:0] of_wr_data;
  logic        of_close;
  logic        of_close_last;
  logic        of_flush;

  venc_vlc u_vlc (
    .clk                 (vlc_clk),
    .rst_n               (core_reset_n),
    .pair_valid          (pair_valid),
    .pair_index          (pair_index),
    .pair_level0         (pair_level0),
    .pair_level1         (pair_level1),
    .pass_full           (pass_full),
    .pass_step           (pass_step),
    .slice_start         (slice_start),
    .slice_first         (slice_first),
    .slice_number        (slice_number),
    .slice_budget        (slice_budget),
    .dec_valid           (dec_valid),
    .dec_commit          (dec_commit),
    .dec_close           (dec_close),
    .dec_frame_last      (dec_frame_last),
    .code_valid          (code_valid),
    .code_bits           (code_bits),
    .code_length         (code_length),
    .code_slice_start    (code_slice_start),
    .code_dec_valid      (code_dec_valid),
    .code_dec_commit     (code_dec_commit),
    .code_dec_close      (code_dec_close),
    .code_dec_frame_last (code_dec_frame_last),
    .code_slice_first    (code_slice_first),
    .code_slice_number   (code_slice_number),
    .code_slice_budget   (code_slice_budget),
    .clock_enable        (vlc_enable)
  );

  venc_pack u_pack (
    .clk                 (pack_clk),
    .rst_n               (core_reset_n),
    .code_valid          (code_valid),
    .code_bits           (code_bits),
    .code_length         (code_length),
    .code_slice_start    (code_slice_start),
    .code_dec_valid      (code_dec_valid),
    .code_dec_commit     (code_dec_commit),
    .code_dec_close      (code_dec_close),
    .code_dec_frame_last (code_dec_frame_last),
    .code_slice_first    (code_slice_first),
    .code_slice_number   (code_slice_number),
    .code_slice_budget   (code_slice_budget),
    .of_wr_en            (of_wr_en),
    .of_wr_addr          (of_wr_addr),
    .of_wr_data          (of_wr_data),
    .of_close            (of_close),
    .of_close_last       (of_close_last),
    .of_next_base        (of_next_base),
    .of_rd_ptr           (of_rd_ptr),
    .of_flush            (of_flush),
    .clock_enable        (pack_enable)
  );

  // ------------------------------------------------------------------
  // Output FIFO
  // ------------------------------------------------------------------

  venc_out_fifo u_out_fifo (
    .test_enable     (scan_en),
    .core_clk        (core_root),
    .core_rst_n      (core_reset_n),
    .core_stop       (core_stop),
    .core_flush      (core_flush[1]),
    .of_wr_en        (of_wr_en),
    .of_wr_addr      (of_wr_addr),
    .of_wr_data      (of_wr_data),
    .of_close        (of_close),
    .of_close_last   (of_close_last),
    .of_rd_ptr       (of_rd_ptr),
    .of_flush        (of_flush),
    .stat_frame_done (stat_frame_done),
    .tx_clk          (tx_root),
    .tx_rst_n        (tx_reset_n),
    .tx_stop         (tx_stop),
    .tx_flush        (tx_flush),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready)
  );

  // ------------------------------------------------------------------
  // Status and scan
  // ------------------------------------------------------------------

  logic overflow_q;

  always_ff @(posedge core_root or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= parse_overflow & !core_stop;
    end
  end

  assign stat_overflow = overflow_q;

  // Chains are stitched after synthesis and replace these ties.
  assign scan_out = '0;

endmodule
