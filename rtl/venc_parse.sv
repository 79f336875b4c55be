// ----------------------------------------------------------------------
// venc_parse.sv   input stream parser and configuration copies
// ----------------------------------------------------------------------

module venc_parse
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_pop,

  output logic        smp_valid,
  output logic [19:0] smp_data,
  output logic        smp_frame_first,
  output logic        smp_frame_last,
  input  logic        smp_ready,
  output logic        frame_drop,

  output venc_cfg_t   cfg_pending,
  input  logic        cfg_take,
  output logic        parse_overflow,

  output logic        clock_enable
);

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic        is_control;
  logic        is_frame;
  logic        is_packet;
  logic        out_free;
  logic        head_open;
  logic        frame_wait;
  logic        pop_payload;
  logic        pop_frame;
  logic        pop_packet;
  logic        pop_unknown;
  logic        pop_sample;
  logic        take_sample;
  logic        frame_end;
  logic        early_drop;
  logic        flush_drop;
  logic        late_drop;
  logic        legal;

  logic        packet_active;
  logic [5:0]  packet_word;
  logic        packet_done;
  venc_cfg_t   staged;
  venc_cfg_t   pending;
  logic        cfg_untaken;

  logic        in_frame;
  logic        slice_passed;
  logic        drop_owed;
  logic        first_beat;
  logic [7:0]  beat;
  logic [7:0]  mb_column;
  logic [7:0]  mb_row;
  logic [7:0]  last_column;
  logic [7:0]  last_row;

  // ----------------------------------------------------------------------
  // Head word
  // ----------------------------------------------------------------------

  assign is_control = head_data[31];
  assign is_frame   = head_data[30:24] == TYPE_FRAME;
  assign is_packet  = head_data[30:24] == TYPE_CONFIG;
  assign out_free   = !smp_valid || smp_ready;

  // No word leaves the head during a flush or in the cycle that checks a
  // finished packet, so a start of frame right after a packet sees it.
  assign head_open = head_valid && !flush && !packet_done;

  // A start of frame waits while the frame copy is untaken and the frame
  // has passed its first slice. That slice will complete and be taken, so
  // the wait depends only on data ahead of it.
  assign frame_wait = cfg_untaken && slice_passed;

  assign pop_payload = head_open && packet_active;
  assign pop_frame   = head_open && !packet_active && is_control && is_frame && !frame_wait;
  assign pop_packet  = head_open && !packet_active && is_control && is_packet;
  assign pop_unknown = head_open && !packet_active && is_control && !is_frame && !is_packet;
  assign pop_sample  = head_open && !packet_active && !is_control && (!in_frame || out_free);

  assign head_pop = pop_payload || pop_frame || pop_packet || pop_unknown || pop_sample;

  assign take_sample = pop_sample && in_frame;

  // ----------------------------------------------------------------------
  // Configuration packet
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_word   <= '0;
      packet_done   <= 1'b0;
    end else if (flush) begin
      packet_active <= 1'b0;
      packet_done   <= 1'b0;
    end else begin
      packet_done <= pop_payload && packet_word == 6'(PACKET_WORDS - 1);

      if (pop_packet) begin
        packet_active <= 1'b1;
        packet_word   <= 6'd1;
      end else if (pop_payload) begin
        packet_active <= packet_word != 6'(PACKET_WORDS - 1);
        packet_word   <= packet_word + 6'd1;
      end
    end
  end

  // Every payload word shifts into the matrices, so after the last word
  // they hold words 4 to 35, luma entry 0 lowest.
  always_ff @(posedge clk) begin
    if (pop_payload) begin
      {staged.chroma, staged.luma} <= {head_data, staged.chroma, staged.luma[63:4]};

      case (packet_word)
        6'd1: begin
          staged.width_mb     <= head_data[7:0];
          staged.height_mb    <= head_data[15:8];
          staged.budget_words <= head_data[24:16];
        end
        6'd2: begin
          staged.q_min   <= head_data[4:0];
          staged.q_max   <= head_data[9:5];
          staged.q_start <= head_data[14:10];
          staged.stride  <= head_data[16:15];
        end
        6'd3: begin
          staged.credit <= head_data[17:0];
        end
        default: ;
      endcase
    end
  end

  // legality
  assign legal = staged.width_mb[1:0] == 2'd0
              && staged.width_mb != 8'd0
              && staged.height_mb != 8'd0
              && staged.budget_words >= 9'(MIN_BUDGET)
              && staged.budget_words <= 9'(MAX_BUDGET)
              && staged.q_max >= staged.q_min
              && staged.stride != 2'd0
              && staged.credit <= 18'(MAX_CREDIT);

  // ----------------------------------------------------------------------
  // Pending and frame copies
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending.width_mb     <= RESET_WIDTH_MB;
      pending.height_mb    <= RESET_HEIGHT_MB;
      pending.budget_words <= RESET_BUDGET;
      pending.q_min        <= RESET_Q_MIN;
      pending.q_max        <= RESET_Q_MAX;
      pending.q_start      <= RESET_Q_START;
      pending.stride       <= RESET_STRIDE;
      pending.credit       <= RESET_CREDIT;
      pending.luma         <= {64{UNITY_WEIGHT}};
      pending.chroma       <= {64{UNITY_WEIGHT}};
    end else if (packet_done && legal && !flush) begin
      pending <= staged;
    end
  end

  // The back end copies the frame copy when it starts the frame's first
  // slice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending.width_mb     <= RESET_WIDTH_MB;
      cfg_pending.height_mb    <= RESET_HEIGHT_MB;
      cfg_pending.budget_words <= RESET_BUDGET;
      cfg_pending.q_min        <= RESET_Q_MIN;
      cfg_pending.q_max        <= RESET_Q_MAX;
      cfg_pending.q_start      <= RESET_Q_START;
      cfg_pending.stride       <= RESET_STRIDE;
      cfg_pending.credit       <= RESET_CREDIT;
      cfg_pending.luma         <= {64{UNITY_WEIGHT}};
      cfg_pending.chroma       <= {64{UNITY_WEIGHT}};
    end else if (pop_frame) begin
      cfg_pending <= pending;
    end
  end

  // A frame dropped before its first slice leaves its copy untaken, and
  // the next start of frame overwrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_untaken <= 1'b0;
    end else if (pop_frame) begin
      cfg_untaken <= 1'b1;
    end else if (cfg_take) begin
      cfg_untaken <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Frame counting
  // ----------------------------------------------------------------------

  assign frame_end = beat == 8'd255 && mb_column == last_column && mb_row == last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      slice_passed <= 1'b0;
      first_beat   <= 1'b0;
      beat         <= '0;
      mb_column    <= '0;
      mb_row       <= '0;
      last_column  <= '0;
      last_row     <= '0;
    end else if (flush) begin
      in_frame <= 1'b0;
    end else if (pop_frame) begin
      in_frame     <= 1'b1;
      slice_passed <= 1'b0;
      first_beat   <= 1'b1;
      beat         <= '0;
      mb_column    <= '0;
      mb_row       <= '0;
      last_column  <= pending.width_mb - 8'd1;
      last_row     <= pending.height_mb - 8'd1;
    end else if (take_sample) begin
      first_beat <= 1'b0;
      beat       <= beat + 8'd1;

      if (beat == 8'd255) begin
        if (mb_column == last_column) begin
          mb_column <= '0;
          mb_row    <= mb_row + 8'd1;
        end else begin
          mb_column <= mb_column + 8'd1;
        end
      end

      // the first slice is the first four macroblocks of row 0
      if (beat == 8'd255 && mb_column == 8'd3 && mb_row == 8'd0) begin
        slice_passed <= 1'b1;
      end

      if (frame_end) begin
        in_frame <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Drops
  // ----------------------------------------------------------------------

  // A flush after the first slice, while that slice is untaken, must not
  // reach the DCT before the slice is complete in the slice buffer. The
  // drop is owed until the back end takes the frame copy, and the start
  // of frame behind it waits as well.
  assign early_drop = pop_frame && in_frame;
  assign flush_drop = flush && in_frame && !frame_wait;
  assign late_drop  = drop_owed && !cfg_untaken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_owed <= 1'b0;
    end else if (flush && in_frame && frame_wait) begin
      drop_owed <= 1'b1;
    end else if (late_drop) begin
      drop_owed <= 1'b0;
    end
  end

  // A flush reports once, whether it cuts a frame, a packet or both. A
  // fill word is dropped like any unknown type, but without a report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_drop     <= 1'b0;
      parse_overflow <= 1'b0;
    end else begin
      frame_drop     <= early_drop || flush_drop || late_drop;
      parse_overflow <= (flush && (in_frame || packet_active || packet_done))
                     || early_drop
                     || (pop_unknown && head_data[30:24] != TYPE_FILL)
                     || (packet_done && !legal && !flush);
    end
  end

  // ----------------------------------------------------------------------
  // Sample output
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid       <= 1'b0;
      smp_frame_first <= 1'b0;
      smp_frame_last  <= 1'b0;
    end else if (early_drop || flush_drop || late_drop) begin
      smp_valid <= 1'b0;
    end else if (take_sample) begin
      smp_valid       <= 1'b1;
      smp_frame_first <= first_beat;
      smp_frame_last  <= frame_end;
    end else if (smp_ready) begin
      smp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      smp_data <= {head_data[25:16], head_data[9:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------------

  assign clock_enable = head_valid
                     || flush
                     || cfg_take
                     || packet_done
                     || late_drop
                     || frame_drop
                     || parse_overflow
                     || (smp_valid && smp_ready);

endmodule
