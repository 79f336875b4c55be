// ----------------------------------------------------------------------
// rate_port_use.sv   quantizer word timing against slice buffer reads
// ----------------------------------------------------------------------

module rate_port_use
  import venc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  venc_cfg_t         cfg_pending,
  input  logic              rd_bank_full,
  input  logic              rd_bank_first,
  input  logic              rd_bank_last,
  input  logic              other_bank_full,
  input  logic              other_bank_first,
  input  logic [0:0][13:0]  lane_length,
  input  logic [0:0][5:0]   lane_peak,
  input  logic [4:0]        lane_accum,
  input  logic [5:0]        lane_backlog,
  input  logic [2:0][11:0]  lane_pred,
  input  logic [9:0]        of_next_base,
  input  logic [9:0]        of_rd_ptr
);

  // ----------------------------------------------------------------------
  // Rate controller
  // ----------------------------------------------------------------------

  logic             clock_enable;
  logic             cfg_take;
  logic [1:0]       rd_en;
  logic [8:0]       rd_addr0;
  logic [8:0]       rd_addr1;
  logic             rd_next_bank;
  logic             rd_slice_done;
  logic             word_valid;
  logic             word_macro;
  logic [7:0]       word_index;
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

  venc_rate u_rate (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (clock_enable),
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
  // Start
  // ----------------------------------------------------------------------

  logic [1:0] started = 2'b00;

  always_ff @(posedge clk) begin
    started <= {started[0], 1'b1};
  end

  always_comb begin
    if (!started[0]) begin
      assume (!rst_n);
    end
  end

  // ----------------------------------------------------------------------
  // Port 1 words
  // ----------------------------------------------------------------------

  // The quantizer takes rd_data1 in a cycle with word_valid and
  // word_macro. The slice buffer proof compares rd_data1 only two cycles
  // after rd_en[1]. ONE_CYCLE checks against one cycle instead, which
  // must fail.
  logic [1:0] rd_en_1;
  logic [1:0] rd_en_2;
  logic       port1_read;

  always_ff @(posedge clk) begin
    rd_en_1 <= rd_en;
    rd_en_2 <= rd_en_1;
  end

`ifdef ONE_CYCLE
  assign port1_read = rd_en_1[1];
`else
  assign port1_read = rd_en_2[1];
`endif

  // Both clock gates must count the same two cycles. The slice buffer
  // clock runs in every cycle with rd_en set and the next one, so the
  // loop clock must run in the two cycles before the word is taken.
  logic enable_1;
  logic enable_2;

  always_ff @(posedge clk) begin
    enable_1 <= clock_enable;
    enable_2 <= enable_1;
  end

  always_comb begin
    if (started[1] && word_valid && word_macro) begin
      assert (port1_read);
      assert (enable_1 && enable_2);
    end
    cover (started[1] && word_valid && word_macro && word_index == 8'd0);
    cover (started[1] && word_valid && word_macro && word_index != 8'd0);
  end

endmodule
