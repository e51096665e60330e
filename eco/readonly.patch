diff -ru a/rtl/attn_ahb_slave.sv b/rtl/attn_ahb_slave.sv
--- a/rtl/attn_ahb_slave.sv
+++ b/rtl/attn_ahb_slave.sv
@@ -3,6 +3,8 @@
 // acknowledge handshake. The address phase is captured in registers without reset,
 // so that a transfer accepted just after hresetn rises is held and completed once the
 // synchronized reset ends. A core reset seen during an access ends it with ERROR.
+// A write to a read-only register is refused here with ERROR and never reaches the
+// core.
 module attn_ahb_slave import attn_pkg::*; (
   input  logic        hclk,
   input  logic        hresetn,
@@ -28,7 +30,7 @@
   input  logic [31:0] acknowledge_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h03};
   localparam logic [2:0] INDEX_ID = 3'd0;
 
   typedef enum logic [2:0] {
@@ -47,6 +49,8 @@
   logic        phase_word;
   logic        phase_mapped;
   logic        phase_id;
+  logic        phase_readonly_write;
+  logic        phase_allowed;
   logic        handshake_ready;
   logic        start;
   logic        acknowledge_sync;
@@ -70,7 +74,12 @@
   assign phase_mapped = phase_addr[11:5] == 7'd0;
   assign phase_id = phase_addr[4:2] == INDEX_ID;
   assign handshake_ready = !request && !acknowledge_sync && core_ready_sync;
-  assign start = state == STATE_IDLE && phase_active && phase_word && phase_mapped && !phase_id && handshake_ready;
+
+  // Only indices 1, 2 and 5 (CTRL, STATUS, SCRATCH) are writable. The decode follows the spare gates of the
+  // metal fix, which take it from phase_addr[4:2] alone.
+  assign phase_readonly_write = phase_write && !((phase_addr[3] ^ phase_addr[2]) && !(phase_addr[4] && phase_addr[3]));
+  assign phase_allowed = phase_word && phase_mapped && !phase_readonly_write;
+  assign start = state == STATE_IDLE && phase_active && phase_allowed && !phase_id && handshake_ready;
 
   // core-side synchronizers
   attn_sync #(
@@ -90,7 +99,7 @@
       case (state)
         STATE_IDLE: begin
           if (phase_active) begin
-            if (!phase_word || !phase_mapped) begin
+            if (!phase_allowed) begin
               state <= STATE_ERROR_FIRST;
             end else if (phase_id) begin
               state <= STATE_FINISH_OKAY;
