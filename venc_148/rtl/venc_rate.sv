// ----------------------------------------------------------------------
// venc_rate.sv   pass sequencer and rate controller
// ----------------------------------------------------------------------

module venc_rate
  import venc_pkg::*;
#(
  parameter int TRIAL_LANES = 1
)(
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              clock_enable,

  // configuration
  input  venc_cfg_t                         cfg_pending,
  output logic                              cfg_take,

  // slice buffer
  input  logic                              rd_bank_full,
  input  logic                              rd_bank_first,
  input  logic                              rd_bank_last,
  input  logic                              other_bank_full,
  input  logic                              other_bank_first,
  output logic [1:0]                        rd_en,
  output logic [8:0]                        rd_addr0,
  output logic [8:0]                        rd_addr1,
  output logic                              rd_next_bank,
  output logic                              rd_slice_done,

  // quantizer
  output logic                              word_valid,
  output logic                              word_macro,
  output logic [7:0]                        word_index,
  output logic                              word_held,
  output logic                              word_ahead,
  output logic                              held_next,
  output logic                              pass_load,
  output logic                              load_full,
  output logic [TRIAL_LANES-1:0][4:0]       lane_step,

  // lanes
  input  logic [TRIAL_LANES-1:0][13:0]      lane_length,
  input  logic [TRIAL_LANES-1:0][5:0]       lane_peak,
  input  logic [4:0]                        lane_accum,
  input  logic [5:0]                        lane_backlog,
  input  logic [2:0][11:0]                  lane_pred,
  output logic [4:0]                        start_accum,
  output logic [5:0]                        start_backlog,
  output logic [2:0][11:0]                  start_pred,

  // coder and packer
  output logic                              slice_start,
  output logic                              slice_first,
  output logic [12:0]                       slice_number,
  output logic [8:0]                        slice_budget,
  output logic                              dec_valid,
  output logic                              dec_commit,
  output logic                              dec_close,
  output logic                              dec_frame_last,

  // output FIFO
  input  logic [9:0]                        of_next_base,
  input  logic [9:0]                        of_rd_ptr
);

  localparam logic [12:0] RESERVE      = 13'(3 * FALLBACK_BITS);
  localparam logic [13:0] AFTER_MARGIN = 14'(MIN_FULL_BITS - FALLBACK_BITS);
  localparam logic [5:0]  TAIL_DRAIN   = 6'd7;
  localparam logic [10:0] SLICE_ROOM   = 11'd256;

  // tail cycles after the last word of a pass: loop cycle n is tail n + 4
  localparam logic [3:0]  TAIL_SPEC    = 4'd7;
  localparam logic [3:0]  TAIL_FIT     = 4'd9;
  localparam logic [3:0]  TAIL_DECIDE  = 4'd10;
  localparam logic [3:0]  TAIL_LAST    = 4'd11;

  typedef enum logic [1:0] {
    WAIT,
    TAKE,
    FIRST,
    RUN
  } state_t;

  state_t state;

  // ------------------------------------------------------------------
  // Active configuration
  // ------------------------------------------------------------------

  logic [4:0]  q_min;
  logic [4:0]  q_max;
  logic [1:0]  stride;
  logic [12:0] room_start;
  logic [11:0] step_high;
  logic [11:0] step_low;

  logic [8:0]  budget_less;
  logic [12:0] room_start_pending;
  logic [12:0] room_start_next;
  logic        full_pending;
  logic        full_active;
  logic [4:0]  q_clamped;

  assign budget_less        = cfg_pending.budget_words - 9'd1;
  assign room_start_pending = {budget_less[7:0], 5'd0} - RESERVE;
  assign room_start_next    = cfg_take ? room_start_pending : room_start;
  assign full_pending       = room_start_pending >= 13'(MIN_FULL_BITS);
  assign full_active        = room_start >= 13'(MIN_FULL_BITS);

  always_comb begin
    q_clamped = cfg_pending.q_start;
    if (q_clamped > cfg_pending.q_max)
      q_clamped = cfg_pending.q_max;
    if (q_clamped < cfg_pending.q_min)
      q_clamped = cfg_pending.q_min;
  end

  // band limits 8 (B - 1) + 2 (B - 1) and 8 (B - 1) - 2 (B - 1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_budget <= RESET_BUDGET;
      q_min        <= RESET_Q_MIN;
      q_max        <= RESET_Q_MAX;
      stride       <= RESET_STRIDE;
      room_start   <= 13'(32 * (RESET_BUDGET - 1) - 3 * FALLBACK_BITS);
      step_high    <= 12'(10 * (RESET_BUDGET - 1));
      step_low     <= 12'(6 * (RESET_BUDGET - 1));
    end else if (cfg_take) begin
      slice_budget <= cfg_pending.budget_words;
      q_min        <= cfg_pending.q_min;
      q_max        <= cfg_pending.q_max;
      stride       <= cfg_pending.stride;
      room_start   <= room_start_pending;
      step_high    <= {budget_less, 3'd0} + {2'd0, budget_less, 1'b0};
      step_low     <= {1'b0, budget_less, 2'd0} + {2'd0, budget_less, 1'b0};
    end
  end

  // ------------------------------------------------------------------
  // Output FIFO room
  // ------------------------------------------------------------------

  // A closed slice counts at its whole budget until the packer moves
  // of_next_base past it, because the packer learns of the close some
  // cycles after the decision.
  logic        pending;
  logic [9:0]  closing_base;
  logic [9:0]  used;
  logic [10:0] used_close;
  logic [10:0] used_wait;
  logic        room_close;
  logic        room_wait;
  logic        base_moved;

  assign used       = of_next_base - of_rd_ptr;
  assign used_close = 11'(used) + 11'(slice_budget);
  assign used_wait  = pending ? used_close : 11'(used);
  assign room_close = used_close <= SLICE_ROOM;
  assign room_wait  = used_wait <= SLICE_ROOM;
  assign base_moved = of_next_base != closing_base;

  // ------------------------------------------------------------------
  // Pass state
  // ------------------------------------------------------------------

  logic [1:0]  mb;
  logic        full;
  logic        retry;
  logic [4:0]  q_first;
  logic [12:0] room;
  logic [17:0] credit;
  logic        next_ready;
  logic        next_first;
  logic [3:0]  tail;
  logic        entry;

  logic        seq_active;
  logic        seq_held;
  logic [7:0]  seq_index;
  logic [1:0]  seq_mb;
  logic        seq_full;
  logic        seq_last;

  assign seq_last  = seq_full ? seq_index == 8'd255 : seq_index[7:5] == 3'd7;
  assign load_full = full;

  // ------------------------------------------------------------------
  // Fit test, loop cycle 5
  // ------------------------------------------------------------------

  logic [TRIAL_LANES-1:0] fit_now;
  logic                   coarser_now;
  logic                   commit_now;
  logic                   retry_now;
  logic                   after_now;
  logic                   full_after_now;

  // With one lane the re-encode step is priced in its own pass, so a
  // coarser step only has to exist. A re-encode is never re-encoded.
  always_comb begin
    coarser_now = TRIAL_LANES == 1 && lane_step[0] != q_max;
    for (int k = 0; k < TRIAL_LANES; k++)
      fit_now[k] = lane_length[k] <= 14'(room) && lane_peak[k] <= 6'(BACKLOG_LIMIT);
    for (int k = 1; k < TRIAL_LANES; k++)
      coarser_now = coarser_now | fit_now[k];
  end

  assign commit_now = !full || fit_now[0];
  assign retry_now  = full && !retry && !fit_now[0] && coarser_now && credit >= 18'(FULL_PASS);
  assign after_now  = lane_length[0] + AFTER_MARGIN <= 14'(room);

  always_comb begin
    if (mb == 2'd3)
      full_after_now = next_first ? full_pending : full_active;
    else if (full)
      full_after_now = after_now;
    else
      full_after_now = room >= 13'(MIN_FULL_BITS);
  end

  logic [TRIAL_LANES-1:0] fit;
  logic                   retry_full;
  logic                   full_after;
  logic [12:0]            room_after;
  logic                   step_up;
  logic                   step_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit        <= '0;
      retry_full <= 1'b0;
      full_after <= 1'b0;
      room_after <= '0;
      step_up    <= 1'b0;
      step_down  <= 1'b0;
    end else if (tail == TAIL_FIT) begin
      fit        <= fit_now;
      retry_full <= retry_now;
      full_after <= full_after_now;
      room_after <= 13'(room - lane_length[0] + 13'(FALLBACK_BITS));
      step_up    <= lane_length[0] > 14'(step_high);
      step_down  <= lane_length[0] < 14'(step_low);
    end
  end

  // ------------------------------------------------------------------
  // Decision, loop cycle 6
  // ------------------------------------------------------------------

  logic       decide;
  logic       commit;
  logic       close;
  logic       proceed;
  logic [4:0] coarser_step;
  logic [5:0] coarser_sum;
  logic [1:0] mb_next;
  logic       full_next;
  logic [4:0] q;
  logic [4:0] q_stepped;
  logic [5:0] q_fallback_sum;
  logic [4:0] q_fallback;
  logic [4:0] q_next;
  logic [5:0] drained;

  assign q      = lane_step[0];
  assign decide = tail == TAIL_DECIDE;

  // one stride coarser, or the lowest coarser lane that fits
  assign coarser_sum = 6'(q) + 6'(stride);

  always_comb begin
    if (TRIAL_LANES == 1)
      coarser_step = coarser_sum > 6'(q_max) ? q_max : coarser_sum[4:0];
    else
      coarser_step = q;
    for (int k = TRIAL_LANES - 1; k > 0; k--) begin
      if (fit[k])
        coarser_step = lane_step[k];
    end
  end

  assign commit    = !full || fit[0];
  assign close     = commit && mb == 2'd3;
  assign proceed   = !close || next_ready;
  assign mb_next   = commit ? mb + 2'd1 : mb;
  assign full_next = commit ? full_after : retry_full;

  // step of the next pass
  assign q_fallback_sum = 6'(q_first) + 6'(stride);
  assign q_fallback     = q_fallback_sum > 6'(q_max) ? q_max : q_fallback_sum[4:0];

  always_comb begin
    q_stepped = q;
    if (step_up && q != q_max)
      q_stepped = q + 5'd1;
    if (step_down && q != q_min)
      q_stepped = q - 5'd1;
  end

  always_comb begin
    if (retry_full)
      q_next = coarser_step;
    else if (!commit)
      q_next = q;
    else if (full)
      q_next = q_stepped;
    else
      q_next = q_fallback;
  end

  // The seven tail cycles add no code, so each drains one word.
  assign drained = lane_backlog > TAIL_DRAIN ? lane_backlog - TAIL_DRAIN : 6'd0;

  // ------------------------------------------------------------------
  // Lane steps
  // ------------------------------------------------------------------

  // A frame's first pass takes its steps from the frame copy in the same
  // cycle as the configuration take.
  logic [4:0]                  step_base;
  logic [1:0]                  stride_next;
  logic [4:0]                  q_max_next;
  logic [TRIAL_LANES-1:0][4:0] step_lanes;

  assign step_base   = cfg_take ? q_clamped : q_next;
  assign stride_next = cfg_take ? cfg_pending.stride : stride;
  assign q_max_next  = cfg_take ? cfg_pending.q_max : q_max;

  always_comb begin
    for (int k = 0; k < TRIAL_LANES; k++) begin
      logic [6:0] sum;
      sum = 7'(step_base) + 7'(k) * 7'(stride_next);
      step_lanes[k] = sum > 7'(q_max_next) ? q_max_next : sum[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TRIAL_LANES; k++)
        lane_step[k] <= 5'(RESET_Q_START + 5'(k) * RESET_STRIDE);
    end else if (cfg_take || decide) begin
      lane_step <= step_lanes;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer state
  // ------------------------------------------------------------------

  logic go;

  assign go = rd_bank_full && room_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= WAIT;
    else if (state == WAIT && go)
      state <= TAKE;
    else if (state == TAKE)
      state <= FIRST;
    else if (state == FIRST)
      state <= RUN;
    else if (tail == TAIL_LAST && dec_close && !next_ready)
      state <= WAIT;
  end

  // tail count from the last read of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail <= '0;
    else if (seq_active && seq_last)
      tail <= 4'd1;
    else if (tail == TAIL_LAST)
      tail <= '0;
    else if (tail != '0)
      tail <= tail + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry <= 1'b0;
    else
      entry <= tail == TAIL_LAST && dec_close && next_ready;
  end

  // ------------------------------------------------------------------
  // Slice buffer reads
  // ------------------------------------------------------------------

  logic       ready_now;
  logic [1:0] mb_after;
  logic [7:0] seq_index_next;
  logic       slot_first;
  logic       full_take;
  logic       slice_full;

  assign ready_now      = mb != 2'd3 || (other_bank_full && room_close);
  assign mb_after       = mb + 2'd1;
  assign seq_index_next = seq_full ? seq_index + 8'd1 : seq_index + 8'd32;
  assign full_take      = cfg_take ? full_pending : full_active;
  assign slice_full     = other_bank_first ? full_pending : full_active;

  // A slot starts at the even word of a pair: words w and w + 1 of a full
  // pass, or the DC words of blocks b and b + 1 of a fallback pass.
  assign slot_first = seq_full ? !seq_index_next[0] : !seq_index_next[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      next_first <= 1'b0;
    end else if (tail == TAIL_SPEC) begin
      next_ready <= ready_now;
      next_first <= other_bank_first;
    end
  end

  // Within a slice the next macroblock's words 0 to 3 and DC words of
  // blocks 1 to 3 are read in the slots at loop cycles -3, -1, 1 and 3,
  // because its pass may be full or fallback. The next slice's pass kind
  // depends on the configuration alone, so its first four words are read
  // in the slots at cycles 4 and 6 and go straight to the quantizer.
  logic       ahead_slot;
  logic       ahead_ready;
  logic [1:0] ahead_en;
  logic [6:0] ahead_addr0;
  logic [6:0] ahead_addr1;

  assign ahead_slot  = mb != 2'd3 ? (seq_active && seq_last) || tail == 4'd2 || tail == 4'd4 || tail == 4'd6
                                  : tail == TAIL_SPEC || tail == TAIL_FIT;
  assign ahead_ready = mb != 2'd3 || (tail == TAIL_SPEC ? ready_now : next_ready);

  always_comb begin
    ahead_en    = 2'b11;
    ahead_addr0 = 7'd0;
    ahead_addr1 = 7'd0;
    if (mb == 2'd3) begin
      if (tail == TAIL_FIT) begin
        ahead_addr0 = slice_full ? 7'd1 : 7'd32;
        ahead_addr1 = slice_full ? 7'd1 : 7'd48;
      end else begin
        ahead_addr1 = slice_full ? 7'd0 : 7'd16;
      end
    end else begin
      // words 0 and 1, 2 and 3, 64 and 32, then 96 alone
      case (tail[2:1])
        2'd1: begin
          ahead_addr0 = 7'd1;
          ahead_addr1 = 7'd1;
        end
        2'd2: begin
          ahead_addr0 = 7'd32;
          ahead_addr1 = 7'd16;
        end
        2'd3: begin
          ahead_en    = 2'b10;
          ahead_addr1 = 7'd48;
        end
        default: ;
      endcase
    end
  end

  // A pass after a decision starts its own slots at word 4, or at the DC
  // word of block 4, in loop cycle 8. The next slice's words come from the
  // other bank, which is read only when at loop cycle 3 it is full and
  // the output FIFO has room. That test selects only the read enables, to
  // keep the output FIFO's pointers off the sequencer state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= '0;
      rd_addr0     <= '0;
      rd_addr1     <= '0;
      rd_next_bank <= 1'b0;
      seq_active   <= 1'b0;
      seq_held     <= 1'b0;
      seq_index    <= '0;
      seq_mb       <= '0;
      seq_full     <= 1'b0;
    end else begin
      rd_en        <= '0;
      rd_next_bank <= 1'b0;

      if (state == TAKE) begin
        rd_en      <= 2'b11;
        rd_addr0   <= '0;
        rd_addr1   <= {4'd0, !full_take, 4'd0};
        seq_active <= 1'b1;
        seq_index  <= '0;
        seq_mb     <= '0;
        seq_full   <= full_take;
      end else if (seq_active && !seq_last) begin
        rd_en     <= {2{slot_first}};
        seq_held  <= 1'b0;
        seq_index <= seq_index_next;
        if (slot_first) begin
          rd_addr0 <= {seq_mb, seq_index_next[7:1]};
          rd_addr1 <= {seq_mb, seq_index_next[7:6], seq_index_next[5] | !seq_full, seq_index_next[4:1]};
        end
      end else if (ahead_slot) begin
        rd_en        <= ahead_ready ? ahead_en : 2'b00;
        rd_next_bank <= mb == 2'd3 && ahead_ready;
        rd_addr0     <= {mb_after, ahead_addr0};
        rd_addr1     <= {mb_after, ahead_addr1};
      end else if (decide && proceed) begin
        seq_active <= 1'b1;
        seq_held   <= !close;
        seq_index  <= full_next ? 8'd3 : 8'd96;
        seq_mb     <= mb_next;
        seq_full   <= full_next;
      end

      if (seq_active && seq_last)
        seq_active <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Quantizer words
  // ------------------------------------------------------------------

  // The quantizer takes each word three cycles after its turn in the
  // sequence. The read-ahead words pass its input select in loop cycles 0
  // to 6, when no pass word does, and are stored there. At the decision
  // the chosen pass's first four words join this pipeline, from the
  // read-ahead set after a commit within the slice, from the kept set
  // after a re-encode, and from the slots at cycles 4 and 6 after a close.
  logic       spec_take;
  logic       ahead_token;
  logic [7:0] ahead_index;
  logic       read_valid;
  logic       read_held;
  logic       read_ahead;
  logic [7:0] read_index;
  logic       fetch_valid;
  logic       fetch_held;
  logic       fetch_ahead;
  logic [7:0] fetch_index;

  assign spec_take   = decide && proceed;
  assign ahead_token = mb != 2'd3 && tail != 4'd0 && tail < 4'd8;

  always_comb begin
    case (tail[2:0])
      3'd1:    ahead_index = 8'd0;
      3'd2:    ahead_index = 8'd1;
      3'd3:    ahead_index = 8'd2;
      3'd4:    ahead_index = 8'd3;
      3'd5:    ahead_index = 8'd64;
      3'd6:    ahead_index = 8'd32;
      default: ahead_index = 8'd96;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_held   <= 1'b0;
      read_ahead  <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_held  <= 1'b0;
      fetch_ahead <= 1'b0;
      word_valid  <= 1'b0;
      word_held   <= 1'b0;
      word_ahead  <= 1'b0;
      pass_load   <= 1'b0;
    end else begin
      read_valid  <= seq_active || spec_take;
      read_held   <= seq_active ? seq_held : spec_take && !close;
      read_ahead  <= ahead_token;
      fetch_valid <= read_valid || spec_take;
      fetch_held  <= spec_take ? !close : read_held;
      fetch_ahead <= read_ahead;
      word_valid  <= fetch_valid || spec_take;
      word_held   <= spec_take ? !close : fetch_held;
      word_ahead  <= fetch_ahead;
      pass_load   <= state == FIRST || spec_take;
    end
  end

  // Word w lies in macro w[0] xor w[5] of its bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index  <= '0;
      fetch_index <= '0;
      word_macro  <= 1'b0;
      word_index  <= '0;
      held_next   <= 1'b0;
    end else begin
      if (spec_take) begin
        read_index <= full_next ? 8'd2 : 8'd64;
      end else if (seq_active) begin
        read_index <= seq_index;
      end else if (ahead_token) begin
        read_index <= ahead_index;
      end

      if (spec_take) begin
        fetch_index <= full_next ? 8'd1 : 8'd32;
      end else if (read_valid || read_ahead) begin
        fetch_index <= read_index;
      end

      if (spec_take) begin
        word_macro <= 1'b0;
        word_index <= '0;
      end else if (fetch_valid || fetch_ahead) begin
        word_macro <= fetch_index[0] ^ fetch_index[5];
        word_index <= fetch_index;
      end

      if (spec_take)
        held_next <= commit;
    end
  end

  // ------------------------------------------------------------------
  // Macroblock accounting
  // ------------------------------------------------------------------

  logic [18:0] credit_earned;

  assign credit_earned = 19'(credit) + 19'(FALLBACK_EARN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb      <= '0;
      full    <= 1'b0;
      retry   <= 1'b0;
      q_first <= RESET_Q_START;
      room    <= '0;
      credit  <= RESET_CREDIT;
    end else if (state == TAKE) begin
      mb    <= '0;
      full  <= cfg_take ? full_pending : full_active;
      retry <= 1'b0;
      room  <= room_start_next;
      if (cfg_take) begin
        q_first <= q_clamped;
        credit  <= cfg_pending.credit;
      end
    end else if (decide) begin
      mb    <= mb_next;
      full  <= full_next;
      retry <= !commit;
      if (cfg_take)
        q_first <= q_clamped;
      else if (commit)
        q_first <= q_next;
      if (close)
        room <= room_start_next;
      else if (commit && full)
        room <= room_after;
      if (cfg_take)
        credit <= cfg_pending.credit;
      else if (retry_full)
        credit <= credit - 18'(FULL_PASS);
      else if (commit && full)
        credit <= credit_earned > 19'(CREDIT_MAX) ? 18'(CREDIT_MAX) : credit_earned[17:0];
    end
  end

  // Committed pricing state. A rejected pass is a full pass of 263
  // cycles, so every committed word has drained by its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_accum   <= '0;
      start_backlog <= '0;
      start_pred    <= '0;
    end else if (decide && close) begin
      start_accum   <= '0;
      start_backlog <= drained + 6'(lane_accum != 5'd0) + 6'd1;
      start_pred    <= '0;
    end else if (decide && commit) begin
      start_accum   <= lane_accum;
      start_backlog <= drained;
      if (full)
        start_pred <= lane_pred;
    end else if (decide) begin
      start_backlog <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Decisions and slice starts
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid     <= 1'b0;
      rd_slice_done <= 1'b0;
    end else begin
      dec_valid     <= decide;
      rd_slice_done <= decide && close;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_commit     <= 1'b0;
      dec_close      <= 1'b0;
      dec_frame_last <= 1'b0;
    end else if (decide) begin
      dec_commit     <= commit;
      dec_close      <= close;
      dec_frame_last <= close && rd_bank_last;
    end
  end

  // A frame's first slice follows the previous slice without a wait. Its
  // configuration is taken in the decision cycle that closes that slice,
  // which comes after the last decision input and weight lookup of the
  // previous frame and before the first weight lookup of the new one.
  logic take_next;

  assign take_next = tail == TAIL_FIT && mb == 2'd3 && commit_now && next_ready && next_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_take    <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      cfg_take    <= (state == WAIT && go && rd_bank_first) || take_next;
      slice_start <= state == FIRST || entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_first  <= 1'b0;
      slice_number <= '0;
    end else if (state == TAKE || (decide && close && next_ready)) begin
      slice_first  <= cfg_take;
      slice_number <= cfg_take ? '0 : slice_number + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      closing_base <= '0;
    end else if (decide && close) begin
      pending      <= 1'b1;
      closing_base <= of_next_base;
    end else if (base_moved) begin
      pending      <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Clock enable
  // ------------------------------------------------------------------

  assign clock_enable = state != WAIT || rd_bank_full || (pending && base_moved);

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // no macroblock takes a second full re-encode
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && full && retry && !commit) || !full_next);

  // with coarser lanes a full re-encode fits
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && full && retry) || fit[0] || TRIAL_LANES == 1);

  assert property (@(posedge clk) disable iff (!rst_n) !rd_next_bank || other_bank_full);

  // The next slice's first words are read for the pass kind that the
  // decision then takes.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(tail == TAIL_FIT && mb == 2'd3 && next_ready) || (full_after_now == slice_full && full_after_now == $past(slice_full, 2)));

  // a take inside a pass comes only with the close of a slice
  assert property (@(posedge clk) disable iff (!rst_n) !(cfg_take && state == RUN) || (decide && close && next_ready));

endmodule
