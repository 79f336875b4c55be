// ----------------------------------------------------------------------
// venc_pkg.sv   shared types and constants of venc
// ----------------------------------------------------------------------

package venc_pkg;

  // configuration
  typedef struct packed {
    logic [7:0]       width_mb;
    logic [7:0]       height_mb;
    logic [8:0]       budget_words;
    logic [4:0]       q_min;
    logic [4:0]       q_max;
    logic [4:0]       q_start;
    logic [1:0]       stride;
    logic [17:0]      credit;
    logic [63:0][7:0] luma;
    logic [63:0][7:0] chroma;
  } venc_cfg_t;

  localparam logic [7:0]  RESET_WIDTH_MB  = 8'd120;
  localparam logic [7:0]  RESET_HEIGHT_MB = 8'd68;
  localparam logic [8:0]  RESET_BUDGET    = 9'd256;
  localparam logic [4:0]  RESET_Q_MIN     = 5'd0;
  localparam logic [4:0]  RESET_Q_MAX     = 5'd31;
  localparam logic [4:0]  RESET_Q_START   = 5'd8;
  localparam logic [1:0]  RESET_STRIDE    = 2'd2;
  localparam logic [17:0] RESET_CREDIT    = 18'd105200;
  localparam logic [7:0]  UNITY_WEIGHT    = 8'd64;

  // legal limits
  localparam int MIN_BUDGET   = 12;
  localparam int MAX_BUDGET   = 256;
  localparam int MAX_CREDIT   = 107520;

  // rate control
  localparam int FALLBACK_BITS  = 86;
  localparam int MIN_FULL_BITS  = 270;
  localparam int FULL_PASS      = 263;
  localparam int FALLBACK_EARN  = 15;
  localparam int BACKLOG_LIMIT  = 30;
  localparam int CREDIT_MAX     = 262143;

  // control words
  localparam logic [6:0] TYPE_FRAME  = 7'h01;
  localparam logic [6:0] TYPE_CONFIG = 7'h02;
  localparam logic [6:0] TYPE_FILL   = 7'h03;
  localparam int PACKET_WORDS = 36;

endpackage
