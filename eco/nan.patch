diff -ru a/rtl/attn_ahb_slave.sv b/rtl/attn_ahb_slave.sv
--- a/rtl/attn_ahb_slave.sv
+++ b/rtl/attn_ahb_slave.sv
@@ -30,7 +30,7 @@
   input  logic [31:0] acknowledge_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h03};
+  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h04};
   localparam logic [2:0] INDEX_ID = 3'd0;
 
   typedef enum logic [2:0] {
diff -ru a/rtl/attn_score_array.sv b/rtl/attn_score_array.sv
--- a/rtl/attn_score_array.sv
+++ b/rtl/attn_score_array.sv
@@ -6,6 +6,8 @@
 // element of a row restarts the sums, and capture copies the finished scores into
 // a held register that the softmax reads while the next row accumulates. The
 // softmax also sees the running sums, to start its max in the capture cycle.
+// A NaN code raises nan_seen by the valid of its own lane, whether or not the
+// other lane has a word in the same cycle.
 module attn_score_array import attn_pkg::*; (
   input  logic                    clk,
   input  logic                    rst_n,
@@ -101,7 +103,7 @@
       nan_seen <= 1'b0;
     end else begin
       product_valid <= product_load;
-      nan_seen <= product_load & (query.nan | (|key_nan));
+      nan_seen <= (query_valid & query.nan) | (key_valid & (|key_nan));
     end
   end
 
diff -ru a/rtl/attn_tile.sv b/rtl/attn_tile.sv
--- a/rtl/attn_tile.sv
+++ b/rtl/attn_tile.sv
@@ -452,6 +452,7 @@
     .test_mode(test_mode),
     .prob(prob),
     .value_valid(value_valid),
+    .value_present(v_valid[1]),
     .value_data(v_data[1]),
     .local_sum(local_sum),
     .nan_seen(value_nan)
diff -ru a/rtl/attn_value_array.sv b/rtl/attn_value_array.sv
--- a/rtl/attn_value_array.sv
+++ b/rtl/attn_value_array.sv
@@ -4,6 +4,8 @@
 // Stage 1 forms each product exactly and truncates it toward zero onto a 2^-24 grid, stage 2 adds
 // the products in signed fixed point, stage 3 takes the magnitude and normalizes it, and stage 4
 // rounds to FP32. The sum is exact before the final rounding and stays far inside the FP32 range.
+// value_valid says that the word enters the fold; value_present says that a valid word is here at all,
+// framed right or not, and alone raises nan_seen for a NaN code.
 module attn_value_array import attn_pkg::*; (
   input  logic                 clk,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -13,6 +15,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [KEYS*16-1:0]   prob,
   input  logic                 value_valid,
+  input  logic                 value_present,
   input  logic [8*KEYS-1:0]    value_data,
   output logic [31:0]          local_sum,
   output logic                 nan_seen
@@ -71,7 +74,7 @@
   always_ff @(posedge clk) begin
     s1_bits <= product_bits;
     s1_carry <= product_carry;
-    nan_seen <= value_valid && (value_nan != '0);
+    nan_seen <= value_present && (value_nan != '0);
   end
 
   // stage 2 fixed-point sum
