diff -ru -x '*.orig' a/rtl/attn_ahb_slave.sv b/rtl/attn_ahb_slave.sv
--- a/rtl/attn_ahb_slave.sv
+++ b/rtl/attn_ahb_slave.sv
@@ -28,9 +28,8 @@
   input  logic [31:0] acknowledge_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h02};
   localparam logic [2:0] INDEX_ID = 3'd0;
-  localparam logic [2:0] INDEX_LAST = 3'd5;
 
   typedef enum logic [2:0] {
     STATE_IDLE,
@@ -67,7 +66,7 @@
 
   // decode
   assign phase_word = phase_size == 3'b010 && phase_addr[1:0] == 2'b00;
-  assign phase_mapped = phase_addr[11:5] == 7'd0 && phase_addr[4:2] <= INDEX_LAST;
+  assign phase_mapped = phase_addr[11:5] == 7'd0;
   assign phase_id = phase_addr[4:2] == INDEX_ID;
   assign handshake_ready = !request && !acknowledge_sync && core_ready_sync;
   assign start = state == STATE_IDLE && phase_active && phase_word && phase_mapped && !phase_id && handshake_ready;
diff -ru -x '*.orig' a/rtl/attn_cluster.sv b/rtl/attn_cluster.sv
--- a/rtl/attn_cluster.sv
+++ b/rtl/attn_cluster.sv
@@ -92,6 +92,7 @@
   logic [TILES-1:0]       tile_nan;
   logic [ROWS-1:0]        zero_sum;
   logic [ROWS-1:0]        row_done;
+  logic [ROWS-1:0]        row_marked;
   logic                   request;
   logic [2:0]             request_index;
   logic                   request_write;
@@ -671,7 +672,8 @@
       .pin_o_mark(east_o_mark[r]),
       .pin_o_data(east_o_data[32*r +: 32]),
       .zero_sum_event(zero_sum[r]),
-      .row_leaving(row_done[r])
+      .row_leaving(row_done[r]),
+      .row_marked(row_marked[r])
     );
   end
 
@@ -713,6 +715,7 @@
     .tile_nan(tile_nan),
     .zero_sum(zero_sum),
     .row_done(row_done),
+    .row_marked(row_marked),
     .gate_open(cfg_gate_open)
   );
 
diff -ru -x '*.orig' a/rtl/attn_ctrl_core.sv b/rtl/attn_ctrl_core.sv
--- a/rtl/attn_ctrl_core.sv
+++ b/rtl/attn_ctrl_core.sv
@@ -18,6 +18,7 @@
   input  logic [ROWS*COLS-1:0] tile_nan,
   input  logic [ROWS-1:0]      zero_sum,
   input  logic [ROWS-1:0]      row_done,
+  input  logic [ROWS-1:0]      row_marked,
   output logic                 gate_open
 );
 
@@ -26,6 +27,8 @@
   localparam logic [2:0] INDEX_ROWS0 = 3'd3;
   localparam logic [2:0] INDEX_ROWS1 = 3'd4;
   localparam logic [2:0] INDEX_SCRATCH = 3'd5;
+  localparam logic [2:0] INDEX_MARKED0 = 3'd6;
+  localparam logic [2:0] INDEX_MARKED1 = 3'd7;
   localparam int STATUS_W = 2 * ROWS * COLS + ROWS;
 
   logic                request_sync;
@@ -39,9 +42,11 @@
   logic [ROWS*COLS-1:0] nan_event;
   logic [ROWS-1:0]     zero_sum_event;
   logic [ROWS-1:0]     row_event;
+  logic [ROWS-1:0]     marked_event;
   logic [STATUS_W-1:0] status;
   logic [STATUS_W-1:0] status_clear;
   logic [31:0]         rows_done [ROWS];
+  logic [31:0]         rows_marked [ROWS];
   logic [31:0]         scratch;
   logic [31:0]         read_value;
 
@@ -103,11 +108,13 @@
       nan_event <= '0;
       zero_sum_event <= '0;
       row_event <= '0;
+      marked_event <= '0;
     end else begin
       fault_event <= tile_fault;
       nan_event <= tile_nan;
       zero_sum_event <= zero_sum;
       row_event <= row_done;
+      marked_event <= row_marked;
     end
   end
 
@@ -129,6 +136,14 @@
         rows_done[r] <= rows_done[r] + 32'd1;
       end
     end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        rows_marked[r] <= 32'd0;
+      end else if (marked_event[r]) begin
+        rows_marked[r] <= rows_marked[r] + 32'd1;
+      end
+    end
   end
 
   // read data
@@ -139,6 +154,8 @@
       INDEX_ROWS0: read_value = rows_done[0];
       INDEX_ROWS1: read_value = rows_done[1];
       INDEX_SCRATCH: read_value = scratch;
+      INDEX_MARKED0: read_value = rows_marked[0];
+      INDEX_MARKED1: read_value = rows_marked[1];
       default: read_value = 32'd0;
     endcase
   end
diff -ru -x '*.orig' a/rtl/attn_east_edge.sv b/rtl/attn_east_edge.sv
--- a/rtl/attn_east_edge.sv
+++ b/rtl/attn_east_edge.sv
@@ -33,7 +33,8 @@
   output logic [31:0] pin_o_data,
 
   output logic        zero_sum_event,
-  output logic        row_leaving
+  output logic        row_leaving,
+  output logic        row_marked
 );
 
   // Stage numbers. The normalizer switches to a new reciprocal at the end of start + 9,
@@ -45,6 +46,7 @@
   localparam int START_STAGE = (PHASE_O - PHASE_M) + O_STAGE - 10;
   localparam int L_STAGE = START_STAGE - (PHASE_L - PHASE_M);
   localparam int START_DELAY = 9;
+  localparam int MARK_DELAY = (PHASE_O + DIM - 1) - PHASE_M;
 
   // lane stages, index 0 is the tile output
   logic        q_valid [0:LAST];
@@ -74,6 +76,7 @@
   logic        normalize_middle;
   logic        normalize_after;
   logic        mark_zero_sum;
+  logic [MARK_DELAY-1:0] m_history;
 
   assign q_valid[0] = tile_q_valid;
   assign q_first[0] = tile_q_first;
@@ -243,6 +246,22 @@
     end
   end
 
+  // marked rows at the pins, for the marked-row counters
+  //
+  // Output word 63 leaves MARK_DELAY cycles after the m word of its row, whatever the row's
+  // count or framing, so every m word at the pins starts a window of exactly that length. A
+  // mark on any other word is not counted. Like row_leaving, row_marked is high in the cycle
+  // in which the word is at the pins.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      m_history <= '0;
+      row_marked <= 1'b0;
+    end else begin
+      m_history <= {m_history[MARK_DELAY-2:0], s_valid[LAST-1] && s_first[LAST-1]};
+      row_marked <= m_history[MARK_DELAY-1] && o_valid[LAST-1] && o_mark_feed[LAST];
+    end
+  end
+
   // pins
   assign pin_q_valid = q_valid[LAST];
   assign pin_q_first = q_first[LAST];
