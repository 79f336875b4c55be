// ----------------------------------------------------------------------
// venc_quant.sv   weight lookup and quantizer of every lane
// ----------------------------------------------------------------------

module venc_quant
  import venc_pkg::*;
#(
  parameter int TRIAL_LANES = 1
)(
  input  logic                              clk,
  input  logic                              rst_n,

  // configuration
  input  logic                              cfg_take,
  input  venc_cfg_t                         cfg_pending,

  // slice buffer read data
  input  logic [31:0]                       rd_data0,
  input  logic [31:0]                       rd_data1,

  // pass control from the rate controller
  input  logic                              word_valid,
  input  logic                              word_macro,
  input  logic [7:0]                        word_index,
  input  logic                              word_held,
  input  logic                              word_ahead,
  input  logic                              held_next,
  input  logic                              pass_load,
  input  logic                              load_full,
  input  logic [TRIAL_LANES-1:0][4:0]       lane_step,

  // levels of every lane
  output logic [TRIAL_LANES-1:0][11:0]      lane_level0,
  output logic [TRIAL_LANES-1:0][11:0]      lane_level1,

  // lane 0 to the coder
  output logic                              pair_valid,
  output logic [7:0]                        pair_index,
  output logic [11:0]                       pair_level0,
  output logic [11:0]                       pair_level1,
  output logic                              pass_full,
  output logic [4:0]                        pass_step
);

  // R[q] = floor(65536 / (q + 1))
  function automatic logic [16:0] reciprocal_of(input logic [4:0] step);
    case (step)
      5'd0:  return 17'd65536;
      5'd1:  return 17'd32768;
      5'd2:  return 17'd21845;
      5'd3:  return 17'd16384;
      5'd4:  return 17'd13107;
      5'd5:  return 17'd10922;
      5'd6:  return 17'd9362;
      5'd7:  return 17'd8192;
      5'd8:  return 17'd7281;
      5'd9:  return 17'd6553;
      5'd10: return 17'd5957;
      5'd11: return 17'd5461;
      5'd12: return 17'd5041;
      5'd13: return 17'd4681;
      5'd14: return 17'd4369;
      5'd15: return 17'd4096;
      5'd16: return 17'd3855;
      5'd17: return 17'd3640;
      5'd18: return 17'd3449;
      5'd19: return 17'd3276;
      5'd20: return 17'd3120;
      5'd21: return 17'd2978;
      5'd22: return 17'd2849;
      5'd23: return 17'd2730;
      5'd24: return 17'd2621;
      5'd25: return 17'd2520;
      5'd26: return 17'd2427;
      5'd27: return 17'd2340;
      5'd28: return 17'd2259;
      5'd29: return 17'd2184;
      5'd30: return 17'd2114;
      5'd31: return 17'd2048;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Active matrices
  // ------------------------------------------------------------------

  logic [63:0][7:0] luma;
  logic [63:0][7:0] chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma   <= {64{UNITY_WEIGHT}};
      chroma <= {64{UNITY_WEIGHT}};
    end else if (cfg_take) begin
      luma   <= cfg_pending.luma;
      chroma <= cfg_pending.chroma;
    end
  end

  // ------------------------------------------------------------------
  // Pass reciprocals
  // ------------------------------------------------------------------

  logic [TRIAL_LANES-1:0][16:0] reciprocal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal <= '0;
      pass_full  <= 1'b0;
      pass_step  <= '0;
    end else if (pass_load) begin
      for (int k = 0; k < TRIAL_LANES; k++)
        reciprocal[k] <= reciprocal_of(lane_step[k]);
      pass_full <= load_full;
      pass_step <= lane_step[0];
    end
  end

  // ------------------------------------------------------------------
  // Held words
  // ------------------------------------------------------------------

  // Words 0 to 3 and the DC words of blocks 1 to 3, as the quantizer takes
  // them (kept) and as read ahead for the next macroblock (ahead). Only
  // bits 29:16 and 13:0 of a word are quantized.
  logic [6:0][27:0] kept;
  logic [6:0][27:0] ahead;
  logic             held_index;
  logic [2:0]       held_slot;
  logic [27:0]      held_word;
  logic [31:0]      read_word;
  logic [31:0]      word;

  assign held_index = word_index[7] == 1'b0
                   && (word_index[6:5] == 2'd0 ? word_index[4:2] == 3'd0 : word_index[4:0] == 5'd0);
  assign held_slot  = word_index[6:5] == 2'd0 ? {1'b0, word_index[1:0]} : 3'(word_index[6:5]) + 3'd3;
  assign held_word  = held_next ? ahead[held_slot] : kept[held_slot];
  assign read_word  = word_macro ? rd_data1 : rd_data0;
  assign word       = word_held ? {2'd0, held_word[27:14], 2'd0, held_word[13:0]} : read_word;

  always_ff @(posedge clk) begin
    if (word_ahead) begin
      ahead[held_slot] <= {read_word[29:16], read_word[13:0]};
    end
    if (word_valid && held_index) begin
      kept[held_slot] <= {word[29:16], word[13:0]};
    end
  end

  // ------------------------------------------------------------------
  // Input word and weights
  // ------------------------------------------------------------------

  logic [5:0]  entry;
  logic [7:0]  weight0;
  logic [7:0]  weight1;

  // chroma matrix for blocks 4 to 7
  assign entry   = {word_index[4:0], 1'b0};
  assign weight0 = word_index[7] ? chroma[entry] : luma[entry];
  assign weight1 = word_index[7] ? chroma[entry + 6'd1] : luma[entry + 6'd1];

  // Coefficients stay within 4,096 in magnitude, so 14 bits of each
  // half-word carry the value and |c| x m fits 20 bits.
  logic        in_valid;
  logic [13:0] coefficient0;
  logic [13:0] coefficient1;
  logic [7:0]  in_weight0;
  logic [7:0]  in_weight1;
  logic [7:0]  in_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= word_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient0 <= '0;
      coefficient1 <= '0;
      in_weight0   <= '0;
      in_weight1   <= '0;
      in_index     <= '0;
    end else if (word_valid) begin
      coefficient0 <= word[13:0];
      coefficient1 <= word[29:16];
      in_weight0   <= weight0;
      in_weight1   <= weight1;
      in_index     <= word_index;
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: weight multiply
  // ------------------------------------------------------------------

  logic [12:0] magnitude0;
  logic [12:0] magnitude1;
  logic [13:0] rounded_dc;
  logic [10:0] shifted_dc;
  logic [9:0]  fallback_dc;

  assign magnitude0 = 13'(coefficient0[13] ? -coefficient0 : coefficient0);
  assign magnitude1 = 13'(coefficient1[13] ? -coefficient1 : coefficient1);

  // clamp((X + 4) >> 3) reaches only the upper limit at X = 4,096
  assign rounded_dc  = coefficient0 + 14'd4;
  assign shifted_dc  = rounded_dc[13:3];
  assign fallback_dc = shifted_dc == 11'd512 ? 10'd511 : shifted_dc[9:0];

  logic        s1_valid;
  logic [7:0]  s1_index;
  logic        s1_sign0;
  logic        s1_sign1;
  logic [19:0] s1_product0;
  logic [19:0] s1_product1;
  logic [9:0]  s1_dc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_index    <= '0;
      s1_sign0    <= 1'b0;
      s1_sign1    <= 1'b0;
      s1_product0 <= '0;
      s1_product1 <= '0;
      s1_dc       <= '0;
    end else if (in_valid) begin
      s1_index    <= in_index;
      s1_sign0    <= coefficient0[13];
      s1_sign1    <= coefficient1[13];
      s1_product0 <= 20'(magnitude0 * in_weight0);
      s1_product1 <= 20'(magnitude1 * in_weight1);
      s1_dc       <= fallback_dc;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: reciprocal multiply, two halves
  // ------------------------------------------------------------------

  // The 20 x 17 multiply is split at bit 10 of |c| x m. Bits 9:0 of the
  // low half never carry into bit 10 and are dropped.
  logic                               s2_valid;
  logic [7:0]                         s2_index;
  logic                               s2_sign0;
  logic                               s2_sign1;
  logic [9:0]                         s2_dc;
  logic [TRIAL_LANES-1:0][1:0][16:0]  s2_low;
  logic [TRIAL_LANES-1:0][1:0][26:0]  s2_high;

  logic [TRIAL_LANES-1:0][1:0][26:0]  low_half;

  always_comb begin
    for (int k = 0; k < TRIAL_LANES; k++) begin
      low_half[k][0] = 27'(s1_product0[9:0] * reciprocal[k]);
      low_half[k][1] = 27'(s1_product1[9:0] * reciprocal[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_index <= '0;
      s2_sign0 <= 1'b0;
      s2_sign1 <= 1'b0;
      s2_dc    <= '0;
      s2_low   <= '0;
      s2_high  <= '0;
    end else if (s1_valid) begin
      s2_index <= s1_index;
      s2_sign0 <= s1_sign0;
      s2_sign1 <= s1_sign1;
      s2_dc    <= s1_dc;
      for (int k = 0; k < TRIAL_LANES; k++) begin
        s2_low[k][0]  <= low_half[k][0][26:10];
        s2_low[k][1]  <= low_half[k][1][26:10];
        s2_high[k][0] <= 27'(s1_product0[19:10] * reciprocal[k]);
        s2_high[k][1] <= 27'(s1_product1[19:10] * reciprocal[k]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: rounding, clipping and sign
  // ------------------------------------------------------------------

  // (P + 2^21) >> 22 with P in units of 2^10
  function automatic logic [11:0] level(input logic [26:0] high, input logic [16:0] low, input logic sign);
    logic [27:0] sum;
    logic [15:0] magnitude;
    logic [10:0] clipped;
    sum       = 28'(high) + 28'(low) + 28'd2048;
    magnitude = sum[27:12];
    clipped   = magnitude > 16'd2047 ? 11'd2047 : magnitude[10:0];
    return sign ? -{1'b0, clipped} : {1'b0, clipped};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= s2_valid;
  end

  // In a fallback pass lane 0 carries the fallback DC instead of a level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index  <= '0;
      lane_level0 <= '0;
      lane_level1 <= '0;
    end else if (s2_valid) begin
      pair_index <= s2_index;
      for (int k = 0; k < TRIAL_LANES; k++) begin
        lane_level0[k] <= level(s2_high[k][0], s2_low[k][0], s2_sign0);
        lane_level1[k] <= level(s2_high[k][1], s2_low[k][1], s2_sign1);
      end
      if (!pass_full)
        lane_level0[0] <= {{2{s2_dc[9]}}, s2_dc};
    end
  end

  assign pair_level0 = lane_level0[0];
  assign pair_level1 = lane_level1[0];

endmodule
