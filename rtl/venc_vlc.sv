// ----------------------------------------------------------------------
// venc_vlc.sv   pair codes and DC prediction
// ----------------------------------------------------------------------

module venc_vlc (
  input  logic        clk,
  input  logic        rst_n,

  // pairs from lane 0
  input  logic        pair_valid,
  input  logic [7:0]  pair_index,
  input  logic [11:0] pair_level0,
  input  logic [11:0] pair_level1,
  input  logic        pass_full,
  input  logic [4:0]  pass_step,

  // rate controller
  input  logic        slice_start,
  input  logic        slice_first,
  input  logic [12:0] slice_number,
  input  logic [8:0]  slice_budget,
  input  logic        dec_valid,
  input  logic        dec_commit,
  input  logic        dec_close,
  input  logic        dec_frame_last,

  // codes and events to the packer
  output logic        code_valid,
  output logic [53:0] code_bits,
  output logic [5:0]  code_length,
  output logic        code_slice_start,
  output logic        code_dec_valid,
  output logic        code_dec_commit,
  output logic        code_dec_close,
  output logic        code_dec_frame_last,
  output logic        code_slice_first,
  output logic [12:0] code_slice_number,
  output logic [8:0]  code_slice_budget,

  output logic        clock_enable
);

  localparam int COMPONENTS = 3;

  // ------------------------------------------------------------------
  // DC predictors
  // ------------------------------------------------------------------

  logic [1:0]         component;
  logic               pair_first;
  logic               block_first;
  logic               predict;
  logic signed [11:0] pred       [COMPONENTS];
  logic signed [11:0] pred_saved [COMPONENTS];
  logic signed [12:0] difference;

  // Y for blocks 0 to 3, Cb for 4 and 5, Cr for 6 and 7
  assign component   = pair_index[7] ? {pair_index[6], ~pair_index[6]} : 2'd0;
  assign pair_first  = pair_index[4:0] == 5'd0;
  assign block_first = pair_index[7:5] == 3'd0;
  assign predict     = pair_valid & pass_full & pair_first;
  assign difference  = 13'(signed'(pair_level0)) - 13'(pred[component]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred       <= '{default: '0};
      pred_saved <= '{default: '0};
    end else if (slice_start) begin
      pred       <= '{default: '0};
      pred_saved <= '{default: '0};
    end else if (dec_valid && dec_commit) begin
      pred_saved <= pred;
    end else if (dec_valid) begin
      pred <= pred_saved;
    end else if (predict) begin
      pred[component] <= pair_level0;
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: prediction
  // ------------------------------------------------------------------

  logic               s1_valid;
  logic signed [12:0] s1_first;
  logic signed [11:0] s1_second;
  logic               s1_pair_first;
  logic               s1_block_first;
  logic               s1_full;
  logic [4:0]         s1_step;
  logic               s1_slice_start;
  logic               s1_dec_valid;
  logic               s1_dec_commit;
  logic               s1_dec_close;
  logic               s1_dec_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid          <= 1'b0;
      s1_slice_start    <= 1'b0;
      s1_dec_valid      <= 1'b0;
      s1_dec_commit     <= 1'b0;
      s1_dec_close      <= 1'b0;
      s1_dec_frame_last <= 1'b0;
    end else begin
      s1_valid          <= pair_valid;
      s1_slice_start    <= slice_start;
      s1_dec_valid      <= dec_valid;
      s1_dec_commit     <= dec_valid & dec_commit;
      s1_dec_close      <= dec_valid & dec_close;
      s1_dec_frame_last <= dec_valid & dec_frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_first       <= '0;
      s1_second      <= '0;
      s1_pair_first  <= 1'b0;
      s1_block_first <= 1'b0;
      s1_full        <= 1'b0;
      s1_step        <= '0;
    end else if (pair_valid) begin
      s1_first       <= predict ? difference : 13'(signed'(pair_level0));
      s1_second      <= pair_level1;
      s1_pair_first  <= pair_first;
      s1_block_first <= block_first;
      s1_full        <= pass_full;
      s1_step        <= pass_step;
    end
  end

  // slice fields, held from the slice start until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_slice_first  <= 1'b0;
      code_slice_number <= '0;
      code_slice_budget <= '0;
    end else if (slice_start) begin
      code_slice_first  <= slice_first;
      code_slice_number <= slice_number;
      code_slice_budget <= slice_budget;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: Exp-Golomb mapping and field lengths
  // ------------------------------------------------------------------

  logic [11:0] magnitude_first;
  logic [10:0] magnitude_second;
  logic [3:0]  size_first;
  logic [3:0]  size_second;
  logic        pair_zero;
  logic [5:0]  prefix;
  logic [2:0]  prefix_length;
  logic [12:0] value_first;
  logic [11:0] value_second;
  logic [4:0]  length_first;
  logic [4:0]  length_second;

  assign magnitude_first  = 12'(s1_first[12] ? -s1_first : s1_first);
  assign magnitude_second = 11'(s1_second[11] ? -s1_second : s1_second);

  // M is the position of the leading one, 0 for a zero level
  always_comb begin
    size_first = 4'd0;
    for (int i = 0; i < 12; i++)
      if (magnitude_first[i])
        size_first = 4'(i + 1);
  end

  always_comb begin
    size_second = 4'd0;
    for (int i = 0; i < 11; i++)
      if (magnitude_second[i])
        size_second = 4'(i + 1);
  end

  assign pair_zero = !s1_pair_first && s1_first == '0 && s1_second == '0;

  // fields of each pair kind
  always_comb begin
    prefix        = 6'd0;
    prefix_length = 3'd0;
    value_first   = {magnitude_first, s1_first[12] || s1_first == '0};
    value_second  = {magnitude_second, s1_second[11] || s1_second == '0};
    length_first  = {size_first, 1'b1};
    length_second = {size_second, 1'b1};

    if (!s1_full) begin
      value_first   = 13'(s1_first[9:0]);
      value_second  = '0;
      length_first  = 5'd10;
      length_second = 5'd0;
    end else if (pair_zero) begin
      value_first   = '0;
      value_second  = '0;
      length_first  = 5'd0;
      length_second = 5'd0;
    end

    if (s1_pair_first && s1_block_first) begin
      prefix        = {~s1_full, s1_full ? s1_step : 5'd0};
      prefix_length = 3'd6;
    end else if (!s1_pair_first) begin
      prefix        = {~pair_zero, 5'd0};
      prefix_length = 3'd1;
    end
  end

  logic        s2_valid;
  logic [5:0]  s2_prefix;
  logic [12:0] s2_value_first;
  logic [11:0] s2_value_second;
  logic [5:0]  s2_shift_first;
  logic [4:0]  s2_length_second;
  logic        s2_slice_start;
  logic        s2_dec_valid;
  logic        s2_dec_commit;
  logic        s2_dec_close;
  logic        s2_dec_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid          <= 1'b0;
      s2_slice_start    <= 1'b0;
      s2_dec_valid      <= 1'b0;
      s2_dec_commit     <= 1'b0;
      s2_dec_close      <= 1'b0;
      s2_dec_frame_last <= 1'b0;
    end else begin
      s2_valid          <= s1_valid;
      s2_slice_start    <= s1_slice_start;
      s2_dec_valid      <= s1_dec_valid;
      s2_dec_commit     <= s1_dec_commit;
      s2_dec_close      <= s1_dec_close;
      s2_dec_frame_last <= s1_dec_frame_last;
    end
  end

  // offset of the first field's lowest bit in the 54-bit code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_prefix        <= '0;
      s2_value_first   <= '0;
      s2_value_second  <= '0;
      s2_shift_first   <= '0;
      s2_length_second <= '0;
    end else if (s1_valid) begin
      s2_prefix        <= prefix;
      s2_value_first   <= value_first;
      s2_value_second  <= value_second;
      s2_shift_first   <= 6'd54 - 6'(prefix_length) - 6'(length_first);
      s2_length_second <= length_second;
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: left-aligned code
  // ------------------------------------------------------------------

  logic [5:0]  shift_second;
  logic [53:0] code;

  assign shift_second = s2_shift_first - 6'(s2_length_second);
  assign code         = {s2_prefix, 48'd0} | (54'(s2_value_first) << s2_shift_first) | (54'(s2_value_second) << shift_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid          <= 1'b0;
      code_slice_start    <= 1'b0;
      code_dec_valid      <= 1'b0;
      code_dec_commit     <= 1'b0;
      code_dec_close      <= 1'b0;
      code_dec_frame_last <= 1'b0;
    end else begin
      code_valid          <= s2_valid;
      code_slice_start    <= s2_slice_start;
      code_dec_valid      <= s2_dec_valid;
      code_dec_commit     <= s2_dec_commit;
      code_dec_close      <= s2_dec_close;
      code_dec_frame_last <= s2_dec_frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_bits   <= '0;
      code_length <= '0;
    end else if (s2_valid) begin
      code_bits   <= code;
      code_length <= 6'd54 - shift_second;
    end
  end

  // ------------------------------------------------------------------
  // Clock enable
  // ------------------------------------------------------------------

  logic s1_active;
  logic s2_active;
  logic code_active;

  assign s1_active    = s1_valid | s1_slice_start | s1_dec_valid;
  assign s2_active    = s2_valid | s2_slice_start | s2_dec_valid;
  assign code_active  = code_valid | code_slice_start | code_dec_valid;
  assign clock_enable = pair_valid | slice_start | dec_valid | s1_active | s2_active | code_active;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // decisions and slice starts fall between passes
  assert property (@(posedge clk) disable iff (!rst_n) pair_valid -> (!dec_valid && !slice_start));

  assert property (@(posedge clk) disable iff (!rst_n) code_valid -> (code_length <= 6'd54 && code_length != 6'd0));

endmodule
