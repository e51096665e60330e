diff -ru a/tb/attn_cluster_tb.sv b/tb/attn_cluster_tb.sv
--- a/tb/attn_cluster_tb.sv
+++ b/tb/attn_cluster_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] ADDR_SCRATCH = 12'h014;
   localparam logic [11:0] ADDR_MARKED0 = 12'h018;
   localparam logic [11:0] ADDR_MARKED1 = 12'h01C;
-  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h03};
+  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h04};
   localparam logic [31:0] STATUS_USED = 32'h0003_FFFF;
 
   localparam logic [31:0] FP32_ZERO = 32'h0000_0000;
@@ -3535,6 +3535,130 @@
     check_held("after core resets");
   endtask
 
+  // NaN codes on otherwise idle lanes, each case alone between STATUS clears
+  localparam int NAN_CASES = 7;
+  localparam int NAN_CASE_SLOTS = 8;
+  localparam int NAN_CLEAR_LEAD = 100;
+  localparam int NAN_READ_DELAY = 4 * DIM;
+  localparam int NAN_IDLE_READ = 48;
+  localparam logic [31:0] NAN_STATUS [NAN_CASES] = '{32'h0000_0F00, 32'h0000_4400, 32'h0000_F000, 32'h0000_2222,
+                                                     32'h0000_1111, 32'h0000_4400, 32'h0000_8800};
+
+  // A value word outside every row marks no row, but what it does to the framing check is left open, so
+  // only the nan bits of that case are compared.
+  localparam logic [31:0] NAN_COMPARE [NAN_CASES] = '{'1, '1, '1, '1, '1, '1, 32'h0000_FF00};
+
+  // whole rows and blocks in every tile, first passes with counts of 1 to 3
+  function automatic void nan_fold_slot(input int slot, input int variant);
+    for (int c = 0; c < COLS; c++) begin
+      send_block(c, slot, '1, MODERATE, MODERATE);
+    end
+    for (int r = 0; r < ROWS; r++) begin
+      send_query(r, slot, MODERATE);
+      send_first_pass(r, slot, 8'(1 + (variant + r) % 3));
+    end
+  endfunction
+
+  function automatic void set_value_code(input int column, input int slot, input int d, input int key,
+                                         input logic [7:0] code, input logic first);
+    int t;
+    t = column_time(column, slot) + PHASE_V + d;
+    stim_v[column][t].data[8*key +: 8] = code;
+    stim_v[column][t].first = first;
+  endfunction
+
+  task automatic nan_status_read(input int n, input string when, input logic [31:0] expected,
+                                 input logic [31:0] compare);
+    logic [31:0] data;
+    ahb_result_t result;
+    read_register(ADDR_STATUS, data, result);
+    if (result != OKAY) begin
+      fail($sformatf("NaN case %0d%s: STATUS read got %s", n + 1, when, result.name()));
+      return;
+    end
+    $display("NaN case %0d%s: STATUS 0x%08h, expected 0x%08h in bits 0x%08h", n + 1, when, data, expected, compare);
+    if ((data & compare) !== (expected & compare)) begin
+      fail($sformatf("NaN case %0d%s: STATUS 0x%08h, expected 0x%08h in bits 0x%08h", n + 1, when, data, expected,
+                     compare));
+    end
+    // the model judges the same read after the run
+    model_reads.push_back('{cycle: cycle, address: ADDR_STATUS, value: data, compare: STATUS_USED & compare});
+  endtask
+
+  task automatic test_nan_events();
+    int slot;
+    int start;
+    int t;
+    logic [8*KEYS-1:0] keys;
+    logic [8*KEYS-1:0] values;
+    traffic_base = cycle + 2 * DIM;
+    for (int n = 0; n < NAN_CASES; n++) begin
+      slot = NAN_CASE_SLOTS * n;
+      case (n)
+        // lone query word on row 0
+        0: put_q(0, row_time(0, slot), 1'b0, 8'h7F);
+        // lone key word on column 2, NaN in key 1
+        1: begin
+          keys = {KEYS{8'h38}};
+          keys[8*1 +: 8] = 8'hFF;
+          put_k(2, column_time(2, slot), 1'b0, '0, keys);
+        end
+        // query row on row 1 without state, a block on column 0 only
+        2: begin
+          send_query(1, slot, MODERATE);
+          set_query_code(1, slot, 17, 8'h7F);
+          send_block(0, slot, '1, MODERATE, MODERATE);
+        end
+        // NaN in value 3 of column 1 at dimension 23, which also carries a first flag
+        3: begin
+          nan_fold_slot(slot, 0);
+          set_value_code(1, slot, 23, 3, 8'h7F, 1'b1);
+        end
+        // NaN in value 3 of column 0 at dimension 0, which lacks its first flag
+        4: begin
+          nan_fold_slot(slot, 1);
+          set_value_code(0, slot, 0, 3, 8'h7F, 1'b0);
+        end
+        // NaN in value 3 of column 2 at dimension 23, framed right
+        5: begin
+          nan_fold_slot(slot, 2);
+          set_value_code(2, slot, 23, 3, 8'h7F, 1'b0);
+        end
+        // lone value word at dimension 0 on column 3, NaN in the last value
+        default: begin
+          values = {KEYS{8'h38}};
+          values[8*(KEYS-1) +: 8] = 8'h7F;
+          put_v(3, column_time(3, slot) + PHASE_V, 1'b1, values);
+
+          // The pins keep the NaN code with valid low for the rest of the case.
+          t = column_time(3, slot) + PHASE_V + 1;
+          while (t < row_time(0, slot + NAN_CASE_SLOTS) - NAN_CLEAR_LEAD && t < CYCLES) begin
+            stim_v[3][t].data = values;
+            t++;
+          end
+        end
+      endcase
+    end
+
+    // clear, let the case pass every tile, then read
+    for (int n = 0; n < NAN_CASES; n++) begin
+      start = row_time(0, NAN_CASE_SLOTS * n);
+      run_until(start - NAN_CLEAR_LEAD);
+      clear_status('1);
+      if (cycle > start - EVENT_MARGIN) begin
+        fail($sformatf("bench schedule: STATUS cleared at cycle %0d, case %0d starts at %0d", cycle, n + 1, start));
+      end
+      run_until(start + NAN_READ_DELAY);
+      nan_status_read(n, "", NAN_STATUS[n], NAN_COMPARE[n]);
+
+      // Idle lanes keep their last word in every tile, which may be the NaN. Clear again and expect nothing more.
+      clear_status('1);
+      run_until(cycle + NAN_IDLE_READ);
+      nan_status_read(n, " after the lanes went idle", '0, '1);
+    end
+    run_until(cycle + 8);
+  endtask
+
   // Random traffic in chunks, each followed by a STATUS check
   task automatic test_random();
     int chunks;
@@ -3616,11 +3740,13 @@
       "folds": fork test_folds(); join
       "latency": fork test_latency(); join
       "framing": fork test_framing(); join
-      "special": fork test_special(); join
+      // The NaN events follow the special values in one run, since a bench keeps to twelve runs.
+      "special": fork begin test_special(); test_nan_events(); end join
       "registers": fork test_registers(); join
       "core_reset": fork test_core_reset(); join
       "fabric_reset": fork test_fabric_reset(); join
       "readonly": fork test_readonly(); join
+      "nan_events": fork test_nan_events(); join
       "random": fork test_random(); join
       default: fail($sformatf("unknown test %s", test_name));
     endcase
