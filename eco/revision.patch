diff -ruN a/rtl/attn_ahb_slave.sv b/rtl/attn_ahb_slave.sv
--- a/rtl/attn_ahb_slave.sv
+++ b/rtl/attn_ahb_slave.sv
@@ -52,6 +52,7 @@
   logic        acknowledge_sync;
   logic        core_ready_sync;
   logic [31:0] read_data;
+  logic [7:0]  revision;
 
   // The address phase is captured without reset, because one that is accepted between
   // hresetn rising and the end of the synchronized reset must survive that reset.
@@ -132,10 +133,17 @@
     end
   end
 
+  // revision byte from tie cells
+  attn_revision #(
+    .REVISION(ID_VALUE[7:0])
+  ) u_revision (
+    .revision(revision)
+  );
+
   // read data
   always_ff @(posedge hclk) begin
     if (state == STATE_IDLE && phase_active && phase_id) begin
-      read_data <= ID_VALUE;
+      read_data <= {ID_VALUE[31:8], revision};
     end else if (state == STATE_WAIT_ACK && acknowledge_sync) begin
       read_data <= acknowledge_rdata;
     end
diff -ruN a/rtl/attn_revision.sv b/rtl/attn_revision.sv
--- /dev/null
+++ b/rtl/attn_revision.sv
@@ -0,0 +1,26 @@
+// Revision byte of the ID register, one pair of tie cells for each bit. REVISION
+// connects each bit to the tie-high or the tie-low cell of its pair, and both cells
+// and their nets are kept through synthesis and layout. A later revision can then
+// be made in metal alone, by moving a bit's net to the other cell of its pair.
+module attn_revision #(
+  parameter logic [7:0] REVISION = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  for (genvar b = 0; b < 8; b++) begin : gen_bit
+    (* dont_touch = "true" *) logic tie_high;
+    (* dont_touch = "true" *) logic tie_low;
+
+    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (
+      .H(tie_high)
+    );
+
+    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low (
+      .L(tie_low)
+    );
+
+    assign revision[b] = REVISION[b] ? tie_high : tie_low;
+  end
+
+endmodule
