// ----------------------------------------------------------------------
// venc_dct.sv   row-column 8x8 DCT with flop transpose
// ----------------------------------------------------------------------

module venc_dct (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [19:0] smp_data,
  input  logic        smp_frame_first,
  input  logic        smp_frame_last,
  output logic        smp_ready,
  input  logic        frame_drop,

  output logic        sb_wr_valid,
  output logic [31:0] sb_wr_data,
  output logic        sb_wr_slice_first,
  output logic        sb_wr_slice_last,
  input  logic        sb_wr_ready,
  output logic        sb_wr_drop,

  output logic        clock_enable
);

  // ----------------------------------------------------------------------
  // Widths and constants
  // ----------------------------------------------------------------------

  localparam int ROW_SUM   = 24;
  localparam int COL_SUM   = 27;
  localparam int ROW_SHIFT = 10;
  localparam int COL_SHIFT = 14;

  // Stage 2 writes a negative term as its inverted operand, shifted, so
  // stage 3 adds back the term's weight. The odd lane also adds back the
  // constant of each operand that stage 1 inverted.
  localparam int CORRECTION_1448 = 64 + 16 + 8;
  localparam int CORRECTION_1892 = 128 + 32;
  localparam int ODD_CORRECTION  = 32 + 8 + 512 + 1 + 16 + 128;

  localparam logic [ROW_SUM-1:0] ROW_ROUND = ROW_SUM'(512);
  localparam logic [COL_SUM-1:0] COL_ROUND = COL_SUM'(8192);

  // A block may start entering the write half while the column pass
  // is at this count or later. Its first row write lands six cycles after
  // its first beat, by which time the pass has ended and the previous
  // block has moved to the read half.
  localparam logic [4:0] REUSE_COUNT = 5'd25;

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic               drop;
  logic               take;
  logic               block_room;
  logic               engine_busy;

  logic [4:0]         in_beat;
  logic [4:0]         in_block;
  logic               frame_open;
  logic               first_slice;
  logic               block_slice_first;
  logic [1:0]         held;
  logic               copy_pending;
  logic               copy_slice_first;
  logic               copy_frame_last;

  logic signed [9:0]  sample_first;
  logic signed [9:0]  sample_second;
  logic signed [9:0]  row_sample [6];
  logic signed [10:0] row_even [4];
  logic signed [10:0] row_odd [4];
  logic [2:0]         row_index;
  logic               row_slice_first;
  logic               row_frame_last;
  logic               row_valid;
  logic [1:0]         row_phase;

  logic signed [11:0] row_sum_outer;
  logic signed [11:0] row_sum_inner;
  logic signed [11:0] row_diff_outer;
  logic signed [11:0] row_diff_inner;
  logic signed [12:0] row_x_next;
  logic signed [11:0] row_y_next;
  logic signed [10:0] row_a_next;
  logic signed [10:0] row_b_next;
  logic signed [10:0] row_c_next;
  logic signed [10:0] row_d_next;

  logic               row1_valid;
  logic [2:0]         row1_index;
  logic               row1_slice_first;
  logic               row1_frame_last;
  logic [1:0]         row1_phase;
  logic signed [12:0] row1_x;
  logic signed [11:0] row1_y;
  logic signed [10:0] row1_a;
  logic signed [10:0] row1_b;
  logic signed [10:0] row1_c;
  logic signed [10:0] row1_d;

  logic [ROW_SUM-1:0] row_x_wide;
  logic [ROW_SUM-1:0] row_y_wide;
  logic [ROW_SUM-1:0] row_x_term [5];
  logic [ROW_SUM-1:0] row_a_wide;
  logic [ROW_SUM-1:0] row_b_wide;
  logic [ROW_SUM-1:0] row_c_wide;
  logic [ROW_SUM-1:0] row_d_wide;

  logic               row2_valid;
  logic [2:0]         row2_index;
  logic               row2_slice_first;
  logic               row2_frame_last;
  logic [1:0]         row2_phase;
  logic [ROW_SUM-1:0] row2_even [2];
  logic [ROW_SUM-1:0] row2_odd [2];
  logic [ROW_SUM-1:0] row_even_constant;
  logic [ROW_SUM-1:0] row_odd_constant;
  logic [ROW_SUM-1:0] row_even_sum;
  logic [ROW_SUM-1:0] row_odd_sum;
  logic signed [13:0] row_even_result;
  logic signed [13:0] row_odd_result;

  logic               row_done;
  logic signed [13:0] write_half [8][8];
  logic signed [13:0] read_half [8][8];

  logic               advance;
  logic               col_active;
  logic [4:0]         col_count;
  logic               col_slice_first;
  logic               col_slice_last;
  logic               pass_end;
  logic [4:0]         count_next;
  logic [9:0]         schedule;
  logic [9:0]         schedule_entry;
  logic [2:0]         even_column;
  logic [1:0]         even_frequency;
  logic [2:0]         odd_column;
  logic [1:0]         odd_frequency;
  logic signed [13:0] even_read [8];
  logic signed [13:0] odd_read [8];

  logic [5:0]         pipe_valid;
  logic [5:0]         pipe_slice_first;
  logic [5:0]         pipe_slice_last;

  logic signed [14:0] col0_even [4];
  logic signed [14:0] col0_odd [4];
  logic [1:0]         col0_even_frequency;
  logic [1:0]         col0_odd_frequency;

  logic signed [15:0] col_sum_outer;
  logic signed [15:0] col_sum_inner;
  logic signed [15:0] col_diff_outer;
  logic signed [15:0] col_diff_inner;
  logic signed [16:0] col_x_next;
  logic signed [15:0] col_y_next;
  logic signed [14:0] col_a_next;
  logic signed [14:0] col_b_next;
  logic signed [14:0] col_c_next;
  logic signed [14:0] col_d_next;

  logic signed [16:0] col1_x;
  logic signed [15:0] col1_y;
  logic               col1_even_scale;
  logic signed [14:0] col1_a;
  logic signed [14:0] col1_b;
  logic signed [14:0] col1_c;
  logic signed [14:0] col1_d;
  logic [1:0]         col1_odd_frequency;

  logic [COL_SUM-1:0] col_x_wide;
  logic [COL_SUM-1:0] col_y_wide;
  logic [COL_SUM-1:0] col_x_term [5];
  logic [COL_SUM-1:0] col_a_wide;
  logic [COL_SUM-1:0] col_b_wide;
  logic [COL_SUM-1:0] col_c_wide;
  logic [COL_SUM-1:0] col_d_wide;

  logic [COL_SUM-1:0] col2_even [2];
  logic [COL_SUM-1:0] col2_odd [2];
  logic               col2_even_scale;
  logic [1:0]         col2_odd_frequency;
  logic [COL_SUM-1:0] col_even_constant;
  logic [COL_SUM-1:0] col_odd_constant;
  logic [COL_SUM-1:0] col_even_sum;
  logic [COL_SUM-1:0] col_odd_sum;

  logic signed [12:0] even_line [3];
  logic signed [12:0] odd_line [5];
  logic [4:0]         out_pair;
  logic signed [12:0] pair_low;
  logic signed [12:0] pair_high;

  // ----------------------------------------------------------------------
  // Input side
  // ----------------------------------------------------------------------

  // A drop is acted on only while this unit holds part of the frame.
  // A new frame enters an empty unit, so everything held then belongs
  // to the dropped frame.
  assign drop       = frame_drop && frame_open;
  assign sb_wr_drop = drop;

  assign block_room = held == 2'd0
                  || (held == 2'd1 && !(col_active && col_count < REUSE_COUNT));

  assign smp_ready = (in_beat != 5'd0)
                  || (block_room && !(smp_frame_first && engine_busy));

  assign take = smp_valid && smp_ready && !drop;

  // level shift
  assign sample_first  = {~smp_data[9], smp_data[8:0]};
  assign sample_second = {~smp_data[19], smp_data[18:10]};

  // beat, block and frame counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat           <= '0;
      in_block          <= '0;
      frame_open        <= 1'b0;
      first_slice       <= 1'b0;
      block_slice_first <= 1'b0;
    end else if (drop) begin
      in_beat     <= '0;
      in_block    <= '0;
      frame_open  <= 1'b0;
      first_slice <= 1'b0;
    end else if (take) begin
      in_beat <= in_beat + 5'd1;

      if (in_beat == 5'd0) begin
        block_slice_first <= smp_frame_first || first_slice;
      end

      if (in_beat == 5'd31) begin
        in_block <= in_block + 5'd1;
      end

      if (smp_frame_first) begin
        frame_open  <= 1'b1;
        first_slice <= 1'b1;
      end else if (smp_frame_last) begin
        frame_open <= 1'b0;
      end

      if (in_beat == 5'd31 && in_block == 5'd31) begin
        first_slice <= 1'b0;
      end
    end
  end

  // row assembly
  always_ff @(posedge clk) begin
    if (take) begin
      case (in_beat[1:0])
        2'd0: begin
          row_sample[0] <= sample_first;
          row_sample[1] <= sample_second;
        end
        2'd1: begin
          row_sample[2] <= sample_first;
          row_sample[3] <= sample_second;
        end
        2'd2: begin
          row_sample[4] <= sample_first;
          row_sample[5] <= sample_second;
        end
        default: begin
          row_even[0]     <= row_sample[0] + sample_second;
          row_even[1]     <= row_sample[1] + sample_first;
          row_even[2]     <= row_sample[2] + row_sample[5];
          row_even[3]     <= row_sample[3] + row_sample[4];
          row_odd[0]      <= row_sample[0] - sample_second;
          row_odd[1]      <= row_sample[1] - sample_first;
          row_odd[2]      <= row_sample[2] - row_sample[5];
          row_odd[3]      <= row_sample[3] - row_sample[4];
          row_index       <= in_beat[4:2];
          row_slice_first <= block_slice_first;
          row_frame_last  <= smp_frame_last;
        end
      endcase
    end
  end

  // four phases per row, two frequencies each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_phase <= '0;
    end else if (drop) begin
      row_valid <= 1'b0;
      row_phase <= '0;
    end else if (take && in_beat[1:0] == 2'd3) begin
      row_valid <= 1'b1;
      row_phase <= '0;
    end else if (row_valid) begin
      row_valid <= row_phase != 2'd3;
      row_phase <= row_phase + 2'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Row pass
  // ----------------------------------------------------------------------

  // stage 1: even operands
  assign row_sum_outer  = row_even[0] + row_even[3];
  assign row_sum_inner  = row_even[1] + row_even[2];
  assign row_diff_outer = row_even[0] - row_even[3];
  assign row_diff_inner = (row_phase == 2'd3) ? row_even[2] - row_even[1]
                                              : row_even[1] - row_even[2];

  // x is scaled by 1448 in phases 0 and 2 and by 1892 in 1 and 3, y by 784
  always_comb begin
    case (row_phase)
      2'd0: begin
        row_x_next = row_sum_outer + row_sum_inner;
        row_y_next = '0;
      end
      2'd1: begin
        row_x_next = row_diff_outer;
        row_y_next = row_diff_inner;
      end
      2'd2: begin
        row_x_next = row_sum_outer - row_sum_inner;
        row_y_next = '0;
      end
      default: begin
        row_x_next = row_diff_inner;
        row_y_next = row_diff_outer;
      end
    endcase
  end

  // stage 1: odd operands, inverted where the constant is negative
  always_comb begin
    case (row_phase)
      2'd0: begin
        row_a_next = row_odd[0];
        row_b_next = row_odd[1];
        row_c_next = row_odd[2];
        row_d_next = row_odd[3];
      end
      2'd1: begin
        row_a_next = ~row_odd[2];
        row_b_next = row_odd[0];
        row_c_next = ~row_odd[3];
        row_d_next = ~row_odd[1];
      end
      2'd2: begin
        row_a_next = ~row_odd[1];
        row_b_next = row_odd[3];
        row_c_next = row_odd[0];
        row_d_next = row_odd[2];
      end
      default: begin
        row_a_next = ~row_odd[3];
        row_b_next = row_odd[2];
        row_c_next = ~row_odd[1];
        row_d_next = row_odd[0];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row1_valid <= 1'b0;
    end else begin
      row1_valid <= row_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      row1_index       <= row_index;
      row1_slice_first <= row_slice_first;
      row1_frame_last  <= row_frame_last;
      row1_phase       <= row_phase;
      row1_x           <= row_x_next;
      row1_y           <= row_y_next;
      row1_a           <= row_a_next;
      row1_b           <= row_b_next;
      row1_c           <= row_c_next;
      row1_d           <= row_d_next;
    end
  end

  // stage 2: constant multiplies as signed-digit terms
  assign row_x_wide = ROW_SUM'(row1_x);
  assign row_y_wide = ROW_SUM'(row1_y);
  assign row_a_wide = ROW_SUM'(row1_a);
  assign row_b_wide = ROW_SUM'(row1_b);
  assign row_c_wide = ROW_SUM'(row1_c);
  assign row_d_wide = ROW_SUM'(row1_d);

  // 1892 x or 1448 x
  always_comb begin
    if (row1_phase[0]) begin
      row_x_term[0] = row_x_wide << 11;
      row_x_term[1] = ~row_x_wide << 7;
      row_x_term[2] = ~row_x_wide << 5;
      row_x_term[3] = row_x_wide << 2;
      row_x_term[4] = '0;
    end else begin
      row_x_term[0] = row_x_wide << 10;
      row_x_term[1] = row_x_wide << 9;
      row_x_term[2] = ~row_x_wide << 6;
      row_x_term[3] = ~row_x_wide << 4;
      row_x_term[4] = ~row_x_wide << 3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row2_valid <= 1'b0;
    end else begin
      row2_valid <= row1_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (row1_valid) begin
      row2_index       <= row1_index;
      row2_slice_first <= row1_slice_first;
      row2_frame_last  <= row1_frame_last;
      row2_phase       <= row1_phase;

      row2_even[0] <= row_x_term[0] + row_x_term[1] + row_x_term[2]
                    + row_x_term[3] + row_x_term[4];

      // 784 y
      row2_even[1] <= (row_y_wide << 9) + (row_y_wide << 8) + (row_y_wide << 4);

      // 2009 a + 1138 c
      row2_odd[0] <= (row_a_wide << 11) + (~row_a_wide << 5) + (~row_a_wide << 3)
                   + row_a_wide + (row_c_wide << 10) + (row_c_wide << 7)
                   + (~row_c_wide << 4) + (row_c_wide << 1);

      // 1703 b + 400 d
      row2_odd[1] <= (row_b_wide << 11) + (~row_b_wide << 9) + (row_b_wide << 7)
                   + (row_b_wide << 5) + (row_b_wide << 3) + ~row_b_wide
                   + (row_d_wide << 9) + (~row_d_wide << 7) + (row_d_wide << 4);
    end
  end

  // stage 3: final sums, rounded into the write half
  always_comb begin
    case (row2_phase)
      2'd0:    row_odd_constant = ROW_SUM'(ODD_CORRECTION);
      2'd1:    row_odd_constant = ROW_SUM'(ODD_CORRECTION + 2009 + 1138 + 400);
      2'd2:    row_odd_constant = ROW_SUM'(ODD_CORRECTION + 2009);
      default: row_odd_constant = ROW_SUM'(ODD_CORRECTION + 2009 + 1138);
    endcase
  end

  assign row_even_constant = row2_phase[0] ? ROW_SUM'(CORRECTION_1892)
                                           : ROW_SUM'(CORRECTION_1448);

  assign row_even_sum    = row2_even[0] + row2_even[1] + row_even_constant + ROW_ROUND;
  assign row_odd_sum     = row2_odd[0] + row2_odd[1] + row_odd_constant + ROW_ROUND;
  assign row_even_result = row_even_sum[ROW_SUM-1:ROW_SHIFT];
  assign row_odd_result  = row_odd_sum[ROW_SUM-1:ROW_SHIFT];

  // ----------------------------------------------------------------------
  // Transpose
  // ----------------------------------------------------------------------

  // The row pass fills the write half. A finished block moves to the
  // read half in one cycle when the column pass starts on it, so the
  // column reads need no half select.
  for (genvar m = 0; m < 8; m++) begin : g_row
    for (genvar u = 0; u < 8; u++) begin : g_column
      always_ff @(posedge clk) begin
        if (row2_valid && row2_index == 3'(m) && row2_phase == 2'(u / 2)) begin
          write_half[m][u] <= (u % 2 == 0) ? row_even_result : row_odd_result;
        end
      end

      always_ff @(posedge clk) begin
        if (advance && pass_end && copy_pending) begin
          read_half[m][u] <= write_half[m][u];
        end
      end
    end
  end

  assign row_done = row2_valid && row2_index == 3'd7 && row2_phase == 2'd3;

  // blocks held in the write half, one of them possibly still entering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held             <= '0;
      copy_pending     <= 1'b0;
      copy_slice_first <= 1'b0;
      copy_frame_last  <= 1'b0;
    end else if (drop) begin
      held         <= '0;
      copy_pending <= 1'b0;
    end else begin
      held <= held
            + 2'(take && in_beat == 5'd0)
            - 2'(advance && pass_end && copy_pending);

      if (advance && pass_end && copy_pending) begin
        copy_pending <= 1'b0;
      end

      if (row_done) begin
        copy_pending     <= 1'b1;
        copy_slice_first <= row2_slice_first;
        copy_frame_last  <= row2_frame_last;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Column schedule
  // ----------------------------------------------------------------------

  // The whole column side holds while the slice buffer refuses a word.
  // This happens only on the first word of a slice.
  assign advance   = !(sb_wr_valid && !sb_wr_ready);
  assign pass_end  = !col_active || col_count == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_active      <= 1'b0;
      col_count       <= '0;
      col_slice_first <= 1'b0;
      col_slice_last  <= 1'b0;
    end else if (drop) begin
      col_active <= 1'b0;
      col_count  <= '0;
    end else if (advance) begin
      col_count <= count_next;

      if (pass_end) begin
        col_active <= copy_pending;

        if (copy_pending) begin
          col_slice_first <= copy_slice_first;
          col_slice_last  <= copy_frame_last;
        end
      end
    end
  end

  // Even coefficients leave in the order that the zigzag pairs need them,
  // and so do odd ones. Each entry gives the column and frequency index
  // (v / 2) of the even lane, then of the odd lane. The entry is looked up
  // a cycle ahead, so the column reads select straight from a register.
  assign count_next = (drop || pass_end) ? 5'd0 : col_count + 5'd1;

  always_comb begin
    case (count_next)
      5'd0:   schedule_entry = {3'd0, 2'd0, 3'd0, 2'd0};
      5'd1:   schedule_entry = {3'd1, 2'd0, 3'd1, 2'd0};
      5'd2:   schedule_entry = {3'd0, 2'd1, 3'd2, 2'd0};
      5'd3:   schedule_entry = {3'd2, 2'd0, 3'd0, 2'd1};
      5'd4:   schedule_entry = {3'd3, 2'd0, 3'd1, 2'd1};
      5'd5:   schedule_entry = {3'd1, 2'd1, 3'd3, 2'd0};
      5'd6:   schedule_entry = {3'd0, 2'd2, 3'd4, 2'd0};
      5'd7:   schedule_entry = {3'd2, 2'd1, 3'd2, 2'd1};
      5'd8:   schedule_entry = {3'd4, 2'd0, 3'd0, 2'd2};
      5'd9:   schedule_entry = {3'd5, 2'd0, 3'd1, 2'd2};
      5'd10:  schedule_entry = {3'd3, 2'd1, 3'd3, 2'd1};
      5'd11:  schedule_entry = {3'd1, 2'd2, 3'd5, 2'd0};
      5'd12:  schedule_entry = {3'd0, 2'd3, 3'd6, 2'd0};
      5'd13:  schedule_entry = {3'd2, 2'd2, 3'd4, 2'd1};
      5'd14:  schedule_entry = {3'd4, 2'd1, 3'd2, 2'd2};
      5'd15:  schedule_entry = {3'd6, 2'd0, 3'd0, 2'd3};
      5'd16:  schedule_entry = {3'd7, 2'd0, 3'd1, 2'd3};
      5'd17:  schedule_entry = {3'd5, 2'd1, 3'd3, 2'd2};
      5'd18:  schedule_entry = {3'd3, 2'd2, 3'd5, 2'd1};
      5'd19:  schedule_entry = {3'd1, 2'd3, 3'd7, 2'd0};
      5'd20:  schedule_entry = {3'd2, 2'd3, 3'd6, 2'd1};
      5'd21:  schedule_entry = {3'd4, 2'd2, 3'd4, 2'd2};
      5'd22:  schedule_entry = {3'd6, 2'd1, 3'd2, 2'd3};
      5'd23:  schedule_entry = {3'd7, 2'd1, 3'd3, 2'd3};
      5'd24:  schedule_entry = {3'd5, 2'd2, 3'd5, 2'd2};
      5'd25:  schedule_entry = {3'd3, 2'd3, 3'd7, 2'd1};
      5'd26:  schedule_entry = {3'd4, 2'd3, 3'd6, 2'd2};
      5'd27:  schedule_entry = {3'd6, 2'd2, 3'd4, 2'd3};
      5'd28:  schedule_entry = {3'd7, 2'd2, 3'd5, 2'd3};
      5'd29:  schedule_entry = {3'd5, 2'd3, 3'd7, 2'd2};
      5'd30:  schedule_entry = {3'd6, 2'd3, 3'd6, 2'd3};
      default: schedule_entry = {3'd7, 2'd3, 3'd7, 2'd3};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule <= '0;
    end else if (advance || drop) begin
      schedule <= schedule_entry;
    end
  end

  assign {even_column, even_frequency, odd_column, odd_frequency} = schedule;

  // valid and slice flags, six cycles from read to pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid       <= '0;
      pipe_slice_first <= '0;
      pipe_slice_last  <= '0;
    end else if (drop) begin
      pipe_valid <= '0;
    end else if (advance && (col_active || pipe_valid != 6'd0)) begin
      pipe_valid       <= {pipe_valid[4:0], col_active};
      pipe_slice_first <= {pipe_slice_first[4:0], col_slice_first};
      pipe_slice_last  <= {pipe_slice_last[4:0], col_slice_last};
    end
  end

  // ----------------------------------------------------------------------
  // Column pass
  // ----------------------------------------------------------------------

  // stage 0: column read and butterfly
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      even_read[m] = read_half[m][even_column];
      odd_read[m]  = read_half[m][odd_column];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && col_active) begin
      for (int m = 0; m < 4; m++) begin
        col0_even[m] <= even_read[m] + even_read[7 - m];
        col0_odd[m]  <= odd_read[m] - odd_read[7 - m];
      end
      col0_even_frequency <= even_frequency;
      col0_odd_frequency  <= odd_frequency;
    end
  end

  // stage 1: operands, as in the row pass
  assign col_sum_outer  = col0_even[0] + col0_even[3];
  assign col_sum_inner  = col0_even[1] + col0_even[2];
  assign col_diff_outer = col0_even[0] - col0_even[3];
  assign col_diff_inner = (col0_even_frequency == 2'd3) ? col0_even[2] - col0_even[1]
                                                        : col0_even[1] - col0_even[2];

  // x is scaled by 1448 in phases 0 and 2 and by 1892 in 1 and 3, y by 784
  always_comb begin
    case (col0_even_frequency)
      2'd0: begin
        col_x_next = col_sum_outer + col_sum_inner;
        col_y_next = '0;
      end
      2'd1: begin
        col_x_next = col_diff_outer;
        col_y_next = col_diff_inner;
      end
      2'd2: begin
        col_x_next = col_sum_outer - col_sum_inner;
        col_y_next = '0;
      end
      default: begin
        col_x_next = col_diff_inner;
        col_y_next = col_diff_outer;
      end
    endcase
  end

  always_comb begin
    case (col0_odd_frequency)
      2'd0: begin
        col_a_next = col0_odd[0];
        col_b_next = col0_odd[1];
        col_c_next = col0_odd[2];
        col_d_next = col0_odd[3];
      end
      2'd1: begin
        col_a_next = ~col0_odd[2];
        col_b_next = col0_odd[0];
        col_c_next = ~col0_odd[3];
        col_d_next = ~col0_odd[1];
      end
      2'd2: begin
        col_a_next = ~col0_odd[1];
        col_b_next = col0_odd[3];
        col_c_next = col0_odd[0];
        col_d_next = col0_odd[2];
      end
      default: begin
        col_a_next = ~col0_odd[3];
        col_b_next = col0_odd[2];
        col_c_next = ~col0_odd[1];
        col_d_next = col0_odd[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance && pipe_valid[0]) begin
      col1_x             <= col_x_next;
      col1_y             <= col_y_next;
      col1_even_scale    <= col0_even_frequency[0];
      col1_a             <= col_a_next;
      col1_b             <= col_b_next;
      col1_c             <= col_c_next;
      col1_d             <= col_d_next;
      col1_odd_frequency <= col0_odd_frequency;
    end
  end

  // stage 2: constant multiplies
  assign col_x_wide = COL_SUM'(col1_x);
  assign col_y_wide = COL_SUM'(col1_y);
  assign col_a_wide = COL_SUM'(col1_a);
  assign col_b_wide = COL_SUM'(col1_b);
  assign col_c_wide = COL_SUM'(col1_c);
  assign col_d_wide = COL_SUM'(col1_d);

  // 1892 x or 1448 x
  always_comb begin
    if (col1_even_scale) begin
      col_x_term[0] = col_x_wide << 11;
      col_x_term[1] = ~col_x_wide << 7;
      col_x_term[2] = ~col_x_wide << 5;
      col_x_term[3] = col_x_wide << 2;
      col_x_term[4] = '0;
    end else begin
      col_x_term[0] = col_x_wide << 10;
      col_x_term[1] = col_x_wide << 9;
      col_x_term[2] = ~col_x_wide << 6;
      col_x_term[3] = ~col_x_wide << 4;
      col_x_term[4] = ~col_x_wide << 3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pipe_valid[1]) begin
      col2_even_scale    <= col1_even_scale;
      col2_odd_frequency <= col1_odd_frequency;

      col2_even[0] <= col_x_term[0] + col_x_term[1] + col_x_term[2]
                    + col_x_term[3] + col_x_term[4];

      // 784 y
      col2_even[1] <= (col_y_wide << 9) + (col_y_wide << 8) + (col_y_wide << 4);

      // 2009 a + 1138 c
      col2_odd[0] <= (col_a_wide << 11) + (~col_a_wide << 5) + (~col_a_wide << 3)
                   + col_a_wide + (col_c_wide << 10) + (col_c_wide << 7)
                   + (~col_c_wide << 4) + (col_c_wide << 1);

      // 1703 b + 400 d
      col2_odd[1] <= (col_b_wide << 11) + (~col_b_wide << 9) + (col_b_wide << 7)
                   + (col_b_wide << 5) + (col_b_wide << 3) + ~col_b_wide
                   + (col_d_wide << 9) + (~col_d_wide << 7) + (col_d_wide << 4);
    end
  end

  // stage 3: final sums
  always_comb begin
    case (col2_odd_frequency)
      2'd0:    col_odd_constant = COL_SUM'(ODD_CORRECTION);
      2'd1:    col_odd_constant = COL_SUM'(ODD_CORRECTION + 2009 + 1138 + 400);
      2'd2:    col_odd_constant = COL_SUM'(ODD_CORRECTION + 2009);
      default: col_odd_constant = COL_SUM'(ODD_CORRECTION + 2009 + 1138);
    endcase
  end

  assign col_even_constant = col2_even_scale ? COL_SUM'(CORRECTION_1892)
                                             : COL_SUM'(CORRECTION_1448);

  assign col_even_sum = col2_even[0] + col2_even[1] + col_even_constant + COL_ROUND;
  assign col_odd_sum  = col2_odd[0] + col2_odd[1] + col_odd_constant + COL_ROUND;

  // The lines shift only while a pass is in them, so that an idle gap
  // between blocks leaves every tap at its scheduled age.
  always_ff @(posedge clk) begin
    if (advance && pipe_valid[4:2] != 3'd0) begin
      even_line[0] <= col_even_sum[COL_SUM-1:COL_SHIFT];
      odd_line[0]  <= col_odd_sum[COL_SUM-1:COL_SHIFT];
      even_line[1] <= even_line[0];
      even_line[2] <= even_line[1];
      odd_line[1]  <= odd_line[0];
      odd_line[2]  <= odd_line[1];
      odd_line[3]  <= odd_line[2];
      odd_line[4]  <= odd_line[3];
    end
  end

  // ----------------------------------------------------------------------
  // Zigzag pairs
  // ----------------------------------------------------------------------

  // Each half of a pair is taken from its lane line at the age that the
  // two lane orders give it.
  always_comb begin
    case (out_pair)
      5'd0: begin
        pair_low  = even_line[2];
        pair_high = even_line[1];
      end
      5'd1, 5'd2, 5'd29, 5'd30: begin
        pair_low  = odd_line[3];
        pair_high = even_line[1];
      end
      5'd3, 5'd4, 5'd5, 5'd6, 5'd25, 5'd26, 5'd27, 5'd28: begin
        pair_low  = even_line[1];
        pair_high = odd_line[3];
      end
      5'd7: begin
        pair_low  = even_line[1];
        pair_high = even_line[0];
      end
      5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13,
      5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23: begin
        pair_low  = odd_line[4];
        pair_high = even_line[0];
      end
      5'd14, 5'd15, 5'd16, 5'd17: begin
        pair_low  = even_line[0];
        pair_high = odd_line[4];
      end
      5'd24: begin
        pair_low  = odd_line[4];
        pair_high = odd_line[3];
      end
      default: begin
        pair_low  = odd_line[3];
        pair_high = odd_line[2];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pair          <= '0;
      sb_wr_valid       <= 1'b0;
      sb_wr_slice_first <= 1'b0;
      sb_wr_slice_last  <= 1'b0;
    end else if (drop) begin
      out_pair    <= '0;
      sb_wr_valid <= 1'b0;
    end else if (advance) begin
      sb_wr_valid       <= pipe_valid[5];
      sb_wr_slice_first <= pipe_slice_first[5];
      sb_wr_slice_last  <= pipe_slice_last[5];

      if (pipe_valid[5]) begin
        out_pair <= out_pair + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pipe_valid[5]) begin
      sb_wr_data <= {16'(pair_high), 16'(pair_low)};
    end
  end

  // ----------------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------------

  assign engine_busy = row_valid
                    || row1_valid
                    || row2_valid
                    || held != 2'd0
                    || copy_pending
                    || col_active
                    || pipe_valid != 6'd0
                    || sb_wr_valid;

  assign clock_enable = smp_valid || frame_drop || engine_busy;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Once a slice has its bank, the slice buffer takes every word of it,
  // so only the first pair of a block can be refused.
  slice_keeps_bank : assert property (
    @(posedge clk) disable iff (!rst_n) !(sb_wr_valid && !sb_wr_ready) || out_pair == 5'd1);

endmodule
