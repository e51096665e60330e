--- a/rtl/attn_east_edge.sv
+++ b/rtl/attn_east_edge.sv
@@ -49,21 +49,21 @@
   localparam int MARK_DELAY = (PHASE_O + DIM - 1) - PHASE_M;
 
   // lane stages, index 0 is the tile output
-  logic        q_valid [0:LAST];
-  logic        q_first [0:LAST];
-  logic [7:0]  q_data [0:LAST];
-  logic        s_valid [0:LAST];
-  logic        s_first [0:LAST];
-  logic [7:0]  s_count [0:LAST];
-  logic [31:0] s_data [0:LAST];
-  logic        o_valid [0:LAST];
-  logic        o_first [0:LAST];
-  logic        o_mark [0:LAST];
-  logic [31:0] o_data [0:LAST];
+  logic        q_valid [LAST:0];
+  logic        q_first [LAST:0];
+  logic [7:0]  q_data [LAST:0];
+  logic        s_valid [LAST:0];
+  logic        s_first [LAST:0];
+  logic [7:0]  s_count [LAST:0];
+  logic [31:0] s_data [LAST:0];
+  logic        o_valid [LAST:0];
+  logic        o_first [LAST:0];
+  logic        o_mark [LAST:0];
+  logic [31:0] o_data [LAST:0];
 
-  logic [7:0]  s_count_feed [1:LAST];
-  logic        o_mark_feed [1:LAST];
-  logic [31:0] o_data_feed [1:LAST];
+  logic [7:0]  s_count_feed [LAST:1];
+  logic        o_mark_feed [LAST:1];
+  logic [31:0] o_data_feed [LAST:1];
 
   logic        start;
   logic [31:0] l_word;
