# ----------------------------------------------------------------------
# rtl.patch   fill word dropped without an overflow pulse
# ----------------------------------------------------------------------

diff --git a/rtl/venc_parse.sv b/rtl/venc_parse.sv
index 9af4d5d..9496716 100644
--- a/rtl/venc_parse.sv
+++ b/rtl/venc_parse.sv
@@ -280,7 +280,8 @@ module venc_parse
     end
   end
 
-  // A flush reports once, whether it cuts a frame, a packet or both.
+  // A flush reports once, whether it cuts a frame, a packet or both. A
+  // fill word is dropped like any unknown type, but without a report.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_drop     <= 1'b0;
@@ -289,7 +290,7 @@ module venc_parse
       frame_drop     <= early_drop || flush_drop || late_drop;
       parse_overflow <= (flush && (in_frame || packet_active || packet_done))
                      || early_drop
-                     || pop_unknown
+                     || (pop_unknown && head_data[30:24] != TYPE_FILL)
                      || (packet_done && !legal && !flush);
     end
   end
diff --git a/rtl/venc_pkg.sv b/rtl/venc_pkg.sv
index d3f2e11..5cf1fed 100644
--- a/rtl/venc_pkg.sv
+++ b/rtl/venc_pkg.sv
@@ -44,6 +44,7 @@ package venc_pkg;
   // control words
   localparam logic [6:0] TYPE_FRAME  = 7'h01;
   localparam logic [6:0] TYPE_CONFIG = 7'h02;
+  localparam logic [6:0] TYPE_FILL   = 7'h03;
   localparam int PACKET_WORDS = 36;
 
 endpackage
