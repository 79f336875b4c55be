// ----------------------------------------------------------------------
// venc_lane.sv   code length and staging backlog of one lane
// ----------------------------------------------------------------------

module venc_lane (
  input  logic             clk,
  input  logic             rst_n,

  // pass start, committed state from the rate controller
  input  logic             pass_load,
  input  logic [4:0]       start_accum,
  input  logic [5:0]       start_backlog,
  input  logic [2:0][11:0] start_pred,

  // levels of this lane
  input  logic             pair_valid,
  input  logic [7:0]       pair_index,
  input  logic             pass_full,
  input  logic [11:0]      level0,
  input  logic [11:0]      level1,

  // running totals of the pass
  output logic [13:0]      mb_length,
  output logic [4:0]       accum,
  output logic [5:0]       backlog,
  output logic [5:0]       peak,
  output logic [2:0][11:0] pred
);

  // ------------------------------------------------------------------
  // Signed Exp-Golomb length
  // ------------------------------------------------------------------

  // 2M + 1 bits, where M is the bit length of the magnitude
  function automatic logic [4:0] se_length(input logic [12:0] value);
    logic [11:0] magnitude;
    logic [3:0]  size;
    magnitude = 12'(value[12] ? -value : value);
    size = 4'd0;
    for (int i = 0; i < 12; i++)
      if (magnitude[i])
        size = 4'(i + 1);
    return {size, 1'b1};
  endfunction

  // ------------------------------------------------------------------
  // Pair code length
  // ------------------------------------------------------------------

  logic [1:0]  component;
  logic        pair_first;
  logic        block_first;
  logic [12:0] difference;
  logic [4:0]  length_first;
  logic [4:0]  length_second;
  logic [5:0]  header;
  logic [5:0]  length;

  // Y for blocks 0 to 3, Cb for 4 and 5, Cr for 6 and 7
  assign component   = pair_index[7] ? {pair_index[6], ~pair_index[6]} : 2'd0;
  assign pair_first  = pair_index[4:0] == 5'd0;
  assign block_first = pair_index[7:5] == 3'd0;

  assign difference    = {level0[11], level0} - {pred[component][11], pred[component]};
  assign length_first  = se_length(pair_first ? difference : {level0[11], level0});
  assign length_second = se_length({level1[11], level1});
  assign header        = block_first ? 6'd6 : 6'd0;

  always_comb begin
    if (!pass_full)
      length = header + 6'd10;
    else if (pair_first)
      length = header + 6'(length_first) + 6'(length_second);
    else if (level0 == '0 && level1 == '0)
      length = 6'd1;
    else
      length = 6'd1 + 6'(length_first) + 6'(length_second);
  end

  logic       length_valid;
  logic [5:0] length_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      length_valid <= 1'b0;
    else
      length_valid <= pair_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      length_q <= '0;
    else if (pair_valid)
      length_q <= length;
  end

  // ------------------------------------------------------------------
  // DC predictors
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pred <= '0;
    else if (pass_load)
      pred <= start_pred;
    else if (pair_valid && pass_full && pair_first)
      pred[component] <= level0;
  end

  // ------------------------------------------------------------------
  // Macroblock length and staging backlog
  // ------------------------------------------------------------------

  // The backlog holds committed and speculative words together, because
  // the drain takes one word of either kind and the peak counts both.
  // It saturates at 63, well above the fit limit of 30.
  logic [6:0] total;
  logic [1:0] words;
  logic [6:0] backlog_sum;
  logic [5:0] backlog_next;

  assign total        = 7'(accum) + 7'(length_q);
  assign words        = total[6:5];
  assign backlog_sum  = 7'(backlog) + 7'(words) - 7'(backlog != 6'd0);
  assign backlog_next = backlog_sum[6] ? 6'd63 : backlog_sum[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_length <= '0;
      accum     <= '0;
      backlog   <= '0;
      peak      <= '0;
    end else if (pass_load) begin
      mb_length <= '0;
      accum     <= start_accum;
      backlog   <= start_backlog;
      peak      <= '0;
    end else if (length_valid) begin
      mb_length <= mb_length + 14'(length_q);
      accum     <= total[4:0];
      backlog   <= backlog_next;
      peak      <= backlog_next > peak ? backlog_next : peak;
    end
  end

endmodule
