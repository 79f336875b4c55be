// ----------------------------------------------------------------------
// venc_rate_miter.sv   venc_rate against a mutant copy
// ----------------------------------------------------------------------

module venc_rate_miter
  import venc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  venc_cfg_t        cfg_pending,
  input  logic             rd_bank_full,
  input  logic             rd_bank_first,
  input  logic             rd_bank_last,
  input  logic             other_bank_full,
  input  logic             other_bank_first,
  input  logic [13:0]      lane_length,
  input  logic [5:0]       lane_peak,
  input  logic [4:0]       lane_accum,
  input  logic [5:0]       lane_backlog,
  input  logic [2:0][11:0] lane_pred,
  input  logic [9:0]       of_next_base,
  input  logic [9:0]       of_rd_ptr
);

  // ----------------------------------------------------------------------
  // Both copies on the same inputs
  // ----------------------------------------------------------------------

  // Outputs are packed in port order so that one compare covers them.
  localparam int OUTPUT_BITS = 1 + 1 + 2 + 9 + 9 + 1 + 1 + 1 + 1 + 8 + 1 + 1 + 5
                             + 5 + 6 + 36 + 1 + 1 + 13 + 9 + 1 + 1 + 1 + 1;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  venc_rate #(.TRIAL_LANES(1)) original (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (original_outputs[0]),
    .cfg_pending      (cfg_pending),
    .cfg_take         (original_outputs[1]),
    .rd_bank_full     (rd_bank_full),
    .rd_bank_first    (rd_bank_first),
    .rd_bank_last     (rd_bank_last),
    .other_bank_full  (other_bank_full),
    .other_bank_first (other_bank_first),
    .rd_en            (original_outputs[3:2]),
    .rd_addr0         (original_outputs[12:4]),
    .rd_addr1         (original_outputs[21:13]),
    .rd_next_bank     (original_outputs[22]),
    .rd_slice_done    (original_outputs[23]),
    .word_valid       (original_outputs[24]),
    .word_macro       (original_outputs[25]),
    .word_index       (original_outputs[33:26]),
    .pass_load        (original_outputs[34]),
    .load_full        (original_outputs[35]),
    .lane_step        (original_outputs[40:36]),
    .lane_length      (lane_length),
    .lane_peak        (lane_peak),
    .lane_accum       (lane_accum),
    .lane_backlog     (lane_backlog),
    .lane_pred        (lane_pred),
    .start_accum      (original_outputs[45:41]),
    .start_backlog    (original_outputs[51:46]),
    .start_pred       (original_outputs[87:52]),
    .slice_start      (original_outputs[88]),
    .slice_first      (original_outputs[89]),
    .slice_number     (original_outputs[102:90]),
    .slice_budget     (original_outputs[111:103]),
    .dec_valid        (original_outputs[112]),
    .dec_commit       (original_outputs[113]),
    .dec_close        (original_outputs[114]),
    .dec_frame_last   (original_outputs[115]),
    .of_next_base     (of_next_base),
    .of_rd_ptr        (of_rd_ptr)
  );

  venc_rate_mutant #(.TRIAL_LANES(1)) mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_enable     (mutant_outputs[0]),
    .cfg_pending      (cfg_pending),
    .cfg_take         (mutant_outputs[1]),
    .rd_bank_full     (rd_bank_full),
    .rd_bank_first    (rd_bank_first),
    .rd_bank_last     (rd_bank_last),
    .other_bank_full  (other_bank_full),
    .other_bank_first (other_bank_first),
    .rd_en            (mutant_outputs[3:2]),
    .rd_addr0         (mutant_outputs[12:4]),
    .rd_addr1         (mutant_outputs[21:13]),
    .rd_next_bank     (mutant_outputs[22]),
    .rd_slice_done    (mutant_outputs[23]),
    .word_valid       (mutant_outputs[24]),
    .word_macro       (mutant_outputs[25]),
    .word_index       (mutant_outputs[33:26]),
    .pass_load        (mutant_outputs[34]),
    .load_full        (mutant_outputs[35]),
    .lane_step        (mutant_outputs[40:36]),
    .lane_length      (lane_length),
    .lane_peak        (lane_peak),
    .lane_accum       (lane_accum),
    .lane_backlog     (lane_backlog),
    .lane_pred        (lane_pred),
    .start_accum      (mutant_outputs[45:41]),
    .start_backlog    (mutant_outputs[51:46]),
    .start_pred       (mutant_outputs[87:52]),
    .slice_start      (mutant_outputs[88]),
    .slice_first      (mutant_outputs[89]),
    .slice_number     (mutant_outputs[102:90]),
    .slice_budget     (mutant_outputs[111:103]),
    .dec_valid        (mutant_outputs[112]),
    .dec_commit       (mutant_outputs[113]),
    .dec_close        (mutant_outputs[114]),
    .dec_frame_last   (mutant_outputs[115]),
    .of_next_base     (of_next_base),
    .of_rd_ptr        (of_rd_ptr)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic same_state;

  assign same_state = original.slice_budget  == mutant.slice_budget
                   && original.q_min         == mutant.q_min
                   && original.q_max         == mutant.q_max
                   && original.stride        == mutant.stride
                   && original.room_start    == mutant.room_start
                   && original.step_high     == mutant.step_high
                   && original.step_low      == mutant.step_low
                   && original.fit           == mutant.fit
                   && original.retry_full    == mutant.retry_full
                   && original.full_after    == mutant.full_after
                   && original.room_after    == mutant.room_after
                   && original.step_up       == mutant.step_up
                   && original.step_down     == mutant.step_down
                   && original.lane_step     == mutant.lane_step
                   && original.state         == mutant.state
                   && original.tail          == mutant.tail
                   && original.entry         == mutant.entry
                   && original.next_ready    == mutant.next_ready
                   && original.next_first    == mutant.next_first
                   && original.rd_en         == mutant.rd_en
                   && original.rd_addr0      == mutant.rd_addr0
                   && original.rd_addr1      == mutant.rd_addr1
                   && original.rd_next_bank  == mutant.rd_next_bank
                   && original.seq_active    == mutant.seq_active
                   && original.seq_index     == mutant.seq_index
                   && original.seq_mb        == mutant.seq_mb
                   && original.seq_full      == mutant.seq_full
                   && original.read_valid    == mutant.read_valid
                   && original.word_valid    == mutant.word_valid
                   && original.pass_load     == mutant.pass_load
                   && original.read_macro    == mutant.read_macro
                   && original.read_index    == mutant.read_index
                   && original.word_macro    == mutant.word_macro
                   && original.word_index    == mutant.word_index
                   && original.mb            == mutant.mb
                   && original.full          == mutant.full
                   && original.retry         == mutant.retry
                   && original.q_first       == mutant.q_first
                   && original.room          == mutant.room
                   && original.credit        == mutant.credit
                   && original.start_accum   == mutant.start_accum
                   && original.start_backlog == mutant.start_backlog
                   && original.start_pred    == mutant.start_pred
                   && original.dec_valid     == mutant.dec_valid
                   && original.rd_slice_done == mutant.rd_slice_done
                   && original.dec_commit    == mutant.dec_commit
                   && original.dec_close     == mutant.dec_close
                   && original.dec_frame_last == mutant.dec_frame_last
                   && original.cfg_take      == mutant.cfg_take
                   && original.slice_start   == mutant.slice_start
                   && original.slice_first   == mutant.slice_first
                   && original.slice_number  == mutant.slice_number
                   && original.pending       == mutant.pending
                   && original.closing_base  == mutant.closing_base;

  // ----------------------------------------------------------------------
  // Start and checks
  // ----------------------------------------------------------------------

  // The tail count runs from 1 to TAIL_LAST and back to 0, so the mutant's
  // extra match at 13 is never reached.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (same_state);
    end
  end

  always_comb begin
    assert (original_outputs == mutant_outputs);
    assert (same_state);
    assert (original.tail <= 4'd10);
  end

endmodule
