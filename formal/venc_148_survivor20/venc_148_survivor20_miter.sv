// ----------------------------------------------------------------------
// venc_148_survivor20_miter.sv   grade rate controller against survivor 20
// ----------------------------------------------------------------------

module venc_148_survivor20_miter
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
  // Outputs
  // ----------------------------------------------------------------------

  typedef struct packed {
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
  } rate_outputs_t;

  rate_outputs_t original_out;
  rate_outputs_t mutant_out;

  // ----------------------------------------------------------------------
  // Both copies on the same inputs
  // ----------------------------------------------------------------------

  venc_rate #(.TRIAL_LANES(1)) original (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (original_out.clock_enable),
    .cfg_pending      (cfg_pending),
    .cfg_take         (original_out.cfg_take),
    .rd_bank_full     (rd_bank_full),
    .rd_bank_first    (rd_bank_first),
    .rd_bank_last     (rd_bank_last),
    .other_bank_full  (other_bank_full),
    .other_bank_first (other_bank_first),
    .rd_en            (original_out.rd_en),
    .rd_addr0         (original_out.rd_addr0),
    .rd_addr1         (original_out.rd_addr1),
    .rd_next_bank     (original_out.rd_next_bank),
    .rd_slice_done    (original_out.rd_slice_done),
    .word_valid       (original_out.word_valid),
    .word_macro       (original_out.word_macro),
    .word_index       (original_out.word_index),
    .word_held        (original_out.word_held),
    .word_ahead       (original_out.word_ahead),
    .held_next        (original_out.held_next),
    .pass_load        (original_out.pass_load),
    .load_full        (original_out.load_full),
    .lane_step        (original_out.lane_step),
    .lane_length      (lane_length),
    .lane_peak        (lane_peak),
    .lane_accum       (lane_accum),
    .lane_backlog     (lane_backlog),
    .lane_pred        (lane_pred),
    .start_accum      (original_out.start_accum),
    .start_backlog    (original_out.start_backlog),
    .start_pred       (original_out.start_pred),
    .slice_start      (original_out.slice_start),
    .slice_first      (original_out.slice_first),
    .slice_number     (original_out.slice_number),
    .slice_budget     (original_out.slice_budget),
    .dec_valid        (original_out.dec_valid),
    .dec_commit       (original_out.dec_commit),
    .dec_close        (original_out.dec_close),
    .dec_frame_last   (original_out.dec_frame_last),
    .of_next_base     (of_next_base),
    .of_rd_ptr        (of_rd_ptr)
  );

  `MUTANT #(.TRIAL_LANES(1)) mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (mutant_out.clock_enable),
    .cfg_pending      (cfg_pending),
    .cfg_take         (mutant_out.cfg_take),
    .rd_bank_full     (rd_bank_full),
    .rd_bank_first    (rd_bank_first),
    .rd_bank_last     (rd_bank_last),
    .other_bank_full  (other_bank_full),
    .other_bank_first (other_bank_first),
    .rd_en            (mutant_out.rd_en),
    .rd_addr0         (mutant_out.rd_addr0),
    .rd_addr1         (mutant_out.rd_addr1),
    .rd_next_bank     (mutant_out.rd_next_bank),
    .rd_slice_done    (mutant_out.rd_slice_done),
    .word_valid       (mutant_out.word_valid),
    .word_macro       (mutant_out.word_macro),
    .word_index       (mutant_out.word_index),
    .word_held        (mutant_out.word_held),
    .word_ahead       (mutant_out.word_ahead),
    .held_next        (mutant_out.held_next),
    .pass_load        (mutant_out.pass_load),
    .load_full        (mutant_out.load_full),
    .lane_step        (mutant_out.lane_step),
    .lane_length      (lane_length),
    .lane_peak        (lane_peak),
    .lane_accum       (lane_accum),
    .lane_backlog     (lane_backlog),
    .lane_pred        (lane_pred),
    .start_accum      (mutant_out.start_accum),
    .start_backlog    (mutant_out.start_backlog),
    .start_pred       (mutant_out.start_pred),
    .slice_start      (mutant_out.slice_start),
    .slice_first      (mutant_out.slice_first),
    .slice_number     (mutant_out.slice_number),
    .slice_budget     (mutant_out.slice_budget),
    .dec_valid        (mutant_out.dec_valid),
    .dec_commit       (mutant_out.dec_commit),
    .dec_close        (mutant_out.dec_close),
    .dec_frame_last   (mutant_out.dec_frame_last),
    .of_next_base     (of_next_base),
    .of_rd_ptr        (of_rd_ptr)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic same_state;

  assign same_state = original.slice_budget   == mutant.slice_budget
                   && original.q_min          == mutant.q_min
                   && original.q_max          == mutant.q_max
                   && original.stride         == mutant.stride
                   && original.room_start     == mutant.room_start
                   && original.step_high      == mutant.step_high
                   && original.step_low       == mutant.step_low
                   && original.pending        == mutant.pending
                   && original.closing_base   == mutant.closing_base
                   && original.fit            == mutant.fit
                   && original.retry_full     == mutant.retry_full
                   && original.full_after     == mutant.full_after
                   && original.room_after     == mutant.room_after
                   && original.step_up        == mutant.step_up
                   && original.step_down      == mutant.step_down
                   && original.lane_step      == mutant.lane_step
                   && original.state          == mutant.state
                   && original.tail           == mutant.tail
                   && original.entry          == mutant.entry
                   && original.next_ready     == mutant.next_ready
                   && original.next_first     == mutant.next_first
                   && original.rd_en          == mutant.rd_en
                   && original.rd_addr0       == mutant.rd_addr0
                   && original.rd_addr1       == mutant.rd_addr1
                   && original.rd_next_bank   == mutant.rd_next_bank
                   && original.seq_active     == mutant.seq_active
                   && original.seq_held       == mutant.seq_held
                   && original.seq_index      == mutant.seq_index
                   && original.seq_mb         == mutant.seq_mb
                   && original.seq_full       == mutant.seq_full
                   && original.read_valid     == mutant.read_valid
                   && original.read_held      == mutant.read_held
                   && original.read_ahead     == mutant.read_ahead
                   && original.read_index     == mutant.read_index
                   && original.fetch_valid    == mutant.fetch_valid
                   && original.fetch_held     == mutant.fetch_held
                   && original.fetch_ahead    == mutant.fetch_ahead
                   && original.fetch_index    == mutant.fetch_index
                   && original.word_valid     == mutant.word_valid
                   && original.word_held      == mutant.word_held
                   && original.word_ahead     == mutant.word_ahead
                   && original.word_macro     == mutant.word_macro
                   && original.word_index     == mutant.word_index
                   && original.held_next      == mutant.held_next
                   && original.pass_load      == mutant.pass_load
                   && original.mb             == mutant.mb
                   && original.full           == mutant.full
                   && original.retry          == mutant.retry
                   && original.q_first        == mutant.q_first
                   && original.room           == mutant.room
                   && original.credit         == mutant.credit
                   && original.start_accum    == mutant.start_accum
                   && original.start_backlog  == mutant.start_backlog
                   && original.start_pred     == mutant.start_pred
                   && original.dec_valid      == mutant.dec_valid
                   && original.rd_slice_done  == mutant.rd_slice_done
                   && original.dec_commit     == mutant.dec_commit
                   && original.dec_close      == mutant.dec_close
                   && original.dec_frame_last == mutant.dec_frame_last
                   && original.cfg_take       == mutant.cfg_take
                   && original.slice_start    == mutant.slice_start
                   && original.slice_first    == mutant.slice_first
                   && original.slice_number   == mutant.slice_number;

  // ----------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------

  // Reset is asserted in the first cycle, and later resets are free.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (same_state);
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_comb begin
    outputs_equal : assert (original_out == mutant_out);
  end

  // The tail count runs from 1 up to TAIL_LAST (11) and then returns to 0,
  // which keeps it away from the mutant's extra match at 14. The self-check
  // compares only the outputs, to avoid a failure on an invariant that
  // serves the induction alone.
`ifndef OUTPUTS_ONLY
  always_comb begin
    registers_equal : assert (same_state);
    tail_range      : assert (original.tail <= 4'd11);
  end
`endif

endmodule
