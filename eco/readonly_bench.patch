--- a/tb/attn_cluster_tb.sv
+++ b/tb/attn_cluster_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] ADDR_SCRATCH = 12'h014;
   localparam logic [11:0] ADDR_MARKED0 = 12'h018;
   localparam logic [11:0] ADDR_MARKED1 = 12'h01C;
-  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4641, 8'(KEYS), 8'h03};
   localparam logic [31:0] STATUS_USED = 32'h0003_FFFF;
 
   localparam logic [31:0] FP32_ZERO = 32'h0000_0000;
@@ -578,8 +578,10 @@
     ahb_htrans = 2'b00;
   endtask
 
-  // wait states of the last transfer's data phase, and the core cycles that bound it
+  // wait states of the last transfer's data phase, those of them with hresp low, and the core cycles that
+  // bound it
   int data_waits;
+  int plain_waits;
   int address_cycle;
   int response_cycle;
 
@@ -594,6 +596,7 @@
     result = HANG;
     waited = 0;
     data_waits = 0;
+    plain_waits = 0;
 
     // address phase
     @(negedge hclk);
@@ -634,6 +637,9 @@
         return;
       end
       error_first = (ahb_hresp === 1'b1);
+      if (ahb_hresp === 1'b0) begin
+        plain_waits++;
+      end
       waited++;
       data_waits++;
       if (waited > AHB_WAIT_LIMIT) begin
@@ -665,12 +671,50 @@
     @(posedge hclk);
   endtask
 
+  // A write to a read-only register is refused in the same cycles as an address outside the map, whatever
+  // the handshake or the core's reset is doing: the wait states of such an address, then one cycle with hresp
+  // high and hreadyout low, then both high.
+  int error_waits = -1;
+
+  task automatic error_reference();
+    logic [31:0] ignored;
+    ahb_result_t result;
+    if (error_waits >= 0) begin
+      return;
+    end
+    ahb_transfer(1'b1, 12'h020, 3'd2, 32'hFFFF_FFFF, ignored, result);
+    if (result != ERROR || data_waits != plain_waits + 1) begin
+      fail($sformatf("write outside the map got %s after %0d cycles with hreadyout low", result.name(), data_waits));
+    end
+    error_waits = plain_waits;
+    $display("write outside the map answered with ERROR after %0d wait states", error_waits);
+  endtask
+
+  function automatic string error_timing();
+    return $sformatf("expected ERROR after %0d wait states as outside the map", error_waits);
+  endfunction
+
+  task automatic refused_write(input logic [11:0] address, input logic [31:0] data, input string what,
+                               input logic [1:0] transfer = 2'b10);
+    logic [31:0] ignored;
+    ahb_result_t result;
+    error_reference();
+    ahb_transfer(1'b1, address, 3'd2, data, ignored, result, transfer);
+    if (result != ERROR) begin
+      fail($sformatf("%s: write 0x%03h got %s, expected ERROR", what, address, result.name()));
+    end else if (data_waits != plain_waits + 1 || plain_waits != error_waits) begin
+      fail($sformatf("%s: write 0x%03h got ERROR after %0d wait states and %0d other cycles, %s", what, address,
+                     plain_waits, data_waits - plain_waits, error_timing()));
+    end
+  endtask
+
   // Pipelined transfers, each address phase in the cycle that ends the previous data phase
   localparam int PIPE_DEPTH = 64;
   logic        pipe_write [PIPE_DEPTH];
   logic [11:0] pipe_address [PIPE_DEPTH];
   logic [31:0] pipe_data [PIPE_DEPTH];
   logic [31:0] pipe_expected [PIPE_DEPTH];
+  logic        pipe_refused [PIPE_DEPTH];
 
   function automatic void pipe_add(inout int count, input logic write, input logic [11:0] address,
                                    input logic [31:0] data);
@@ -678,9 +722,16 @@
     pipe_address[count] = address;
     pipe_data[count] = data;
     pipe_expected[count] = data;
+    pipe_refused[count] = 1'b0;
     count++;
   endfunction
 
+  // a write to a read-only register, which must be refused in the cycles of an address outside the map
+  function automatic void pipe_add_refused(inout int count, input logic [11:0] address, input logic [31:0] data);
+    pipe_add(count, 1'b1, address, data);
+    pipe_refused[count - 1] = 1'b1;
+  endfunction
+
   task automatic address_phase(input int n);
     ahb_hsel = 1'b1;
     ahb_haddr = pipe_address[n];
@@ -691,6 +742,14 @@
 
   task automatic run_pipeline(input int count, input string what);
     int waited;
+    int plain;
+    logic error_last;
+    for (int n = 0; n < count; n++) begin
+      if (pipe_refused[n]) begin
+        error_reference();
+        break;
+      end
+    end
     @(negedge hclk);
     address_phase(0);
     @(posedge hclk);
@@ -704,7 +763,13 @@
       end
       #0.05;
       waited = 0;
+      plain = 0;
+      error_last = 1'b0;
       while (ahb_hreadyout !== 1'b1) begin
+        error_last = (ahb_hresp === 1'b1);
+        if (ahb_hresp === 1'b0) begin
+          plain++;
+        end
         waited++;
         if (waited > AHB_NORMAL_WAIT) begin
           fail($sformatf("%s: transfer %0d to 0x%03h hangs", what, n, pipe_address[n]));
@@ -714,7 +779,12 @@
         @(negedge hclk);
         #0.05;
       end
-      if (ahb_hresp !== 1'b0) begin
+      if (pipe_refused[n]) begin
+        if (ahb_hresp !== 1'b1 || !error_last || waited != plain + 1 || plain != error_waits) begin
+          fail($sformatf("%s: write %0d to 0x%03h ended with hresp %b after %0d wait states and %0d other cycles, %s",
+                         what, n, pipe_address[n], ahb_hresp, plain, waited - plain, error_timing()));
+        end
+      end else if (ahb_hresp !== 1'b0) begin
         fail($sformatf("%s: transfer %0d to 0x%03h got an error", what, n, pipe_address[n]));
       end else if (!pipe_write[n] && ahb_hrdata !== pipe_expected[n]) begin
         fail($sformatf("%s: read %0d of 0x%03h gave 0x%08h, expected 0x%08h", what, n, pipe_address[n], ahb_hrdata,
@@ -2771,11 +2841,11 @@
       window_read(row == 0 ? ADDR_MARKED1 : ADDR_MARKED0);
     end
 
-    // writes ignored while the counters hold rows
+    // writes refused while the counters hold rows
     run_until(row_time(ROWS - 1, 2 * MARK_ROUNDS + 1) + PIN_O + WEST_TO_EAST + DRAIN_CYCLES);
     read_marked();
-    expect_write(ADDR_MARKED0, 32'h0, OKAY, "MARKED0 write");
-    expect_write(ADDR_MARKED1, 32'hFFFF_FFFF, OKAY, "MARKED1 write");
+    refused_write(ADDR_MARKED0, 32'h0, "MARKED0 write");
+    refused_write(ADDR_MARKED1, 32'hFFFF_FFFF, "MARKED1 write");
     read_marked();
     model_read(ADDR_ROWS0, '1);
     model_read(ADDR_ROWS1, '1);
@@ -2853,21 +2923,21 @@
       pipe_add(count, 1'b0, ADDR_SCRATCH, data);
     end
     pipe_add(count, 1'b0, ADDR_MARKED0, 32'h0);
-    pipe_add(count, 1'b1, ADDR_MARKED1, 32'hFFFF_FFFF);
+    pipe_add_refused(count, ADDR_MARKED1, 32'hFFFF_FFFF);
     pipe_add(count, 1'b0, ADDR_MARKED1, 32'h0);
     run_pipeline(count, "pipelined burst");
     expect_write(ADDR_CTRL, 32'h0, OKAY, "CTRL");
 
-    // read-only registers
-    expect_write(ADDR_ID, 32'h0, OKAY, "ID write");
+    // read-only registers, whose writes are refused
+    refused_write(ADDR_ID, 32'h0, "ID write");
     expect_read(ADDR_ID, ID_VALUE, OKAY, "ID after write");
-    expect_write(ADDR_ROWS0, 32'hFFFF_FFFF, OKAY, "ROWS0 write");
+    refused_write(ADDR_ROWS0, 32'hFFFF_FFFF, "ROWS0 write");
     expect_read(ADDR_ROWS0, 32'h0, OKAY, "ROWS0 after write");
-    expect_write(ADDR_ROWS1, 32'hFFFF_FFFF, OKAY, "ROWS1 write");
+    refused_write(ADDR_ROWS1, 32'hFFFF_FFFF, "ROWS1 write");
     expect_read(ADDR_ROWS1, 32'h0, OKAY, "ROWS1 after write");
-    expect_write(ADDR_MARKED0, 32'hFFFF_FFFF, OKAY, "MARKED0 write");
+    refused_write(ADDR_MARKED0, 32'hFFFF_FFFF, "MARKED0 write");
     expect_read(ADDR_MARKED0, 32'h0, OKAY, "MARKED0 after write");
-    expect_write(ADDR_MARKED1, 32'h0000_0001, OKAY, "MARKED1 write");
+    refused_write(ADDR_MARKED1, 32'h0000_0001, "MARKED1 write");
     expect_read(ADDR_MARKED1, 32'h0, OKAY, "MARKED1 after write");
 
     // error responses
@@ -3215,6 +3285,256 @@
     read_marked();
   endtask
 
+  // Writes to the read-only registers, refused with ERROR and without effect
+  localparam int READ_ONLY_REGISTERS = 5;
+  localparam logic [11:0] READ_ONLY_ADDRESS [READ_ONLY_REGISTERS] = '{ADDR_ID, ADDR_ROWS0, ADDR_ROWS1, ADDR_MARKED0,
+                                                            ADDR_MARKED1};
+  localparam logic [31:0] REFUSED_DATA [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h0000_0001};
+  localparam int READ_ONLY_ROUNDS = 8;
+  localparam int CORE_RELEASE_EDGES = 20;
+
+  // register values that must survive refused writes
+  logic [31:0] held_value [READ_ONLY_REGISTERS];
+  logic [31:0] held_ctrl;
+  logic [31:0] held_scratch;
+  logic [31:0] held_status;
+
+  task automatic hold_registers(input string what);
+    ahb_result_t result;
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      read_register(READ_ONLY_ADDRESS[i], held_value[i], result);
+      if (result != OKAY) begin
+        fail($sformatf("%s: read 0x%03h got %s", what, READ_ONLY_ADDRESS[i], result.name()));
+      end
+    end
+    if (held_value[0] !== ID_VALUE) begin
+      fail($sformatf("%s: ID read 0x%08h, expected 0x%08h", what, held_value[0], ID_VALUE));
+    end
+    read_register(ADDR_CTRL, held_ctrl, result);
+    if (result == OKAY) begin
+      read_register(ADDR_SCRATCH, held_scratch, result);
+    end
+    if (result == OKAY) begin
+      read_register(ADDR_STATUS, held_status, result);
+    end
+    if (result != OKAY) begin
+      fail($sformatf("%s: core-side read got %s", what, result.name()));
+    end
+  endtask
+
+  task automatic check_held(input string what);
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      expect_read(READ_ONLY_ADDRESS[i], held_value[i], OKAY, what);
+    end
+    expect_read(ADDR_CTRL, held_ctrl, OKAY, what);
+    expect_read(ADDR_SCRATCH, held_scratch, OKAY, what);
+    expect_read(ADDR_STATUS, held_status, OKAY, what);
+  endtask
+
+  // Each refused write has its address phase in the cycle that ends a core-side access, while that access's
+  // handshake is still returning to idle, and is followed at once by the next access.
+  task automatic pipelined_refusals(input string what);
+    int count;
+    logic [31:0] data;
+    count = 0;
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      data = {4'hD, 28'($urandom)};
+      pipe_add(count, 1'b1, ADDR_SCRATCH, data);
+      pipe_add_refused(count, READ_ONLY_ADDRESS[i], ~data);
+      pipe_add(count, 1'b0, ADDR_SCRATCH, data);
+      pipe_add_refused(count, READ_ONLY_ADDRESS[i], 32'h0);
+      pipe_add(count, 1'b1, ADDR_CTRL, 32'(i % 2));
+      pipe_add_refused(count, READ_ONLY_ADDRESS[i], 32'((i + 1) % 2));
+      pipe_add_refused(count, READ_ONLY_ADDRESS[(i + 1) % READ_ONLY_REGISTERS], 32'hFFFF_FFFF);
+      pipe_add(count, 1'b0, ADDR_CTRL, 32'(i % 2));
+      pipe_add(count, 1'b0, READ_ONLY_ADDRESS[i], held_value[i]);
+    end
+    run_pipeline(count, what);
+  endtask
+
+  // A refused write in the first cycle after hresetn rises waits for the slave's synchronized reset, so it
+  // takes one or two wait states more than at other times before its ERROR.
+  task automatic fabric_reset_then_refused_write(input int low_cycles, input logic [11:0] address,
+                                                 input logic [31:0] value);
+    logic [31:0] kept;
+    logic [31:0] ignored;
+    ahb_result_t result;
+    read_register(address, kept, result);
+    error_reference();
+    @(negedge hclk);
+    hresetn = 1'b0;
+    release_bus();
+    repeat (low_cycles) @(negedge hclk);
+    @(posedge hclk);
+    fork
+      begin
+        @(negedge hclk);
+        hresetn = 1'b1;
+      end
+      ahb_transfer(1'b1, address, 3'd2, value, ignored, result);
+    join
+    if (result != ERROR) begin
+      fail($sformatf("write 0x%03h in the first cycle after hresetn rose got %s, expected ERROR", address,
+                     result.name()));
+    end else if (plain_waits < error_waits + 1 || plain_waits > error_waits + 2 || data_waits != plain_waits + 1)
+        begin
+      fail($sformatf("write 0x%03h in the first cycle after hresetn rose got ERROR after %0d wait states and %0d %s",
+                     address, plain_waits, data_waits - plain_waits, "other cycles, expected 1 or 2 more than usual"));
+    end
+    expect_read(address, kept, OKAY, "read-only register after a refused write across a fabric reset");
+  endtask
+
+  task automatic test_readonly();
+    int lead;
+    int row;
+    int first_okay;
+    logic [11:0] counter;
+    logic [31:0] data;
+    ahb_result_t result;
+
+    // every read-only register with the bus otherwise idle
+    read_id();
+    error_reference();
+    expect_write(ADDR_CTRL, 32'h1, OKAY, "CTRL");
+    expect_write(ADDR_SCRATCH, 32'h5EAD_0001, OKAY, "SCRATCH");
+    hold_registers("before refused writes");
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      foreach (REFUSED_DATA[k]) begin
+        refused_write(READ_ONLY_ADDRESS[i], REFUSED_DATA[k], "read-only write");
+        expect_read(READ_ONLY_ADDRESS[i], held_value[i], OKAY, "read-only register after a refused write");
+      end
+    end
+    refused_write(ADDR_ROWS1, 32'hFFFF_FFFF, "read-only SEQ write", 2'b11);
+    refused_write(ADDR_ID, 32'hFFFF_FFFF, "read-only SEQ write", 2'b11);
+    check_held("after refused writes");
+
+    // CTRL, STATUS and SCRATCH still written, each just before a refused write
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      data = {4'hC, 28'($urandom)};
+      expect_write(ADDR_SCRATCH, data, OKAY, "SCRATCH beside refused writes");
+      refused_write(READ_ONLY_ADDRESS[i], ~data, "read-only write after a SCRATCH write");
+      expect_read(ADDR_SCRATCH, data, OKAY, "SCRATCH beside refused writes");
+      refused_write(READ_ONLY_ADDRESS[i], 32'h0, "read-only write after a SCRATCH read");
+      expect_write(ADDR_CTRL, 32'(i % 2), OKAY, "CTRL beside refused writes");
+      refused_write(READ_ONLY_ADDRESS[i], 32'((i + 1) % 2), "read-only write after a CTRL write");
+      expect_read(ADDR_CTRL, 32'(i % 2), OKAY, "CTRL beside refused writes");
+      clear_status(32'hFFFF_FFFF);
+      refused_write(READ_ONLY_ADDRESS[i], 32'hFFFF_FFFF, "read-only write after a STATUS write");
+      expect_read(ADDR_STATUS, 32'h0, OKAY, "STATUS beside refused writes");
+      expect_read(READ_ONLY_ADDRESS[i], held_value[i], OKAY, "read-only register beside core-side writes");
+    end
+    pipelined_refusals("pipelined refused writes");
+
+    // Refused writes between streams with faults and marked rows, some of them as a counter steps. Each
+    // counter is read across the m word of its row before and after the write.
+    traffic_base = cycle + 16;
+    for (int n = 0; n < 4 * READ_ONLY_ROUNDS; n++) begin
+      clean_slot(n, 8'd2);
+    end
+    for (int k = 0; k < READ_ONLY_ROUNDS; k++) begin
+      drop_query(k % 2, 4 * k + 1, DIM - 8, DIM - 1);
+    end
+    for (int k = 0; k < READ_ONLY_ROUNDS; k++) begin
+      lead = WINDOW_LEAD + (k / 2) % 4;
+      row = k % 2;
+      counter = (row == 0) ? ADDR_ROWS0 : ADDR_ROWS1;
+      run_until(row_time(row, 4 * k) + PIN_M + WEST_TO_EAST - lead);
+      window_read(counter);
+      refused_write(counter, 32'h0, "ROWS write while rows leave");
+      window_read(counter);
+      run_until(row_time(row, 4 * k + 1) + PIN_M + WEST_TO_EAST - 4);
+      refused_write(counter, 32'hFFFF_FFFF, "ROWS write as it steps");
+      window_read(counter);
+      refused_write(ADDR_ID, 32'h0, "ID write while rows leave");
+      run_until(row_time(row, 4 * k + 1) + PIN_O + DIM - 1 + WEST_TO_EAST - 4);
+      refused_write((row == 0) ? ADDR_MARKED0 : ADDR_MARKED1, 32'hFFFF_FFFF, "MARKED write as it steps");
+      read_marked();
+    end
+    run_until(row_time(ROWS - 1, 4 * READ_ONLY_ROUNDS) + PIN_O + WEST_TO_EAST + DRAIN_CYCLES);
+    model_read(ADDR_STATUS, STATUS_USED);
+    model_read(ADDR_ROWS0, '1);
+    model_read(ADDR_ROWS1, '1);
+    read_marked();
+
+    // counted values and STATUS kept
+    hold_registers("after traffic");
+    if (held_status == 0 || held_value[1] == 0 || held_value[2] == 0 || held_value[3] == 0 || held_value[4] == 0)
+        begin
+      fail("bench schedule: STATUS or a counter is zero after the traffic");
+    end
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      refused_write(READ_ONLY_ADDRESS[i], 32'h0, "read-only write with rows counted");
+      refused_write(READ_ONLY_ADDRESS[i], 32'hFFFF_FFFF, "read-only write with rows counted");
+    end
+    check_held("after refused writes with rows counted");
+    pipelined_refusals("pipelined refused writes with rows counted");
+    model_read(ADDR_STATUS, STATUS_USED);
+    model_read(ADDR_ROWS0, '1);
+    model_read(ADDR_ROWS1, '1);
+    read_marked();
+
+    // first cycle after hresetn rises, the counters kept
+    hold_registers("before fabric resets");
+    fabric_reset_then_read_id(4);
+    foreach (READ_ONLY_ADDRESS[i]) begin
+      fabric_reset_then_refused_write(1 + 2 * i, READ_ONLY_ADDRESS[i], 32'hFFFF_FFFF);
+    end
+    fabric_reset_then_read_id(1);
+    check_held("across fabric resets");
+
+    // during a core reset, and as one begins
+    fork
+      core_reset(120, 1'b0);
+      begin
+        #3;
+        expect_read(ADDR_ID, ID_VALUE, OKAY, "ID during core reset");
+        foreach (READ_ONLY_ADDRESS[i]) begin
+          refused_write(READ_ONLY_ADDRESS[i], 32'hFFFF_FFFF, "read-only write during core reset");
+        end
+        expect_read(ADDR_SCRATCH, 32'h0, ERROR, "SCRATCH during core reset");
+        refused_write(ADDR_ID, 32'h0, "ID write during core reset");
+        expect_read(ADDR_ID, ID_VALUE, OKAY, "ID during core reset");
+        if (rst_n) begin
+          fail("bench schedule: the accesses outlasted the core reset");
+        end
+      end
+    join
+    wait_core_ready("core reset");
+    fork
+      core_reset(2, 1'b1);
+      refused_write(ADDR_ROWS0, 32'hFFFF_FFFF, "read-only write as a core reset begins");
+    join
+    wait_core_ready("short core reset");
+    hold_registers("after core resets");
+    if (held_ctrl != 0 || held_scratch != 0 || held_status != 0 || held_value[1] != 0 || held_value[2] != 0 ||
+        held_value[3] != 0 || held_value[4] != 0) begin
+      fail("a register kept its value across a core reset");
+    end
+
+    // The core leaves its reset 18 to 24 clk cycles after rst_n rises, and the slave sees that two or three
+    // hclk cycles later. A refused write on each of the first 20 hclk edges after the rise, one per reset,
+    // covers the first cycle after the reset as the core and as the slave see it. A SCRATCH read follows each.
+    first_okay = -1;
+    for (int edge_count = 0; edge_count < CORE_RELEASE_EDGES; edge_count++) begin
+      core_reset(2, 1'b0);
+      repeat (edge_count) @(posedge hclk);
+      refused_write(READ_ONLY_ADDRESS[edge_count % READ_ONLY_REGISTERS], 32'hFFFF_FFFF,
+                    "read-only write after a core reset");
+      read_register(ADDR_SCRATCH, data, result);
+      if (result == OKAY && data !== 32'h0) begin
+        fail($sformatf("SCRATCH read 0x%08h after a refused write and a core reset", data));
+      end else if (result != OKAY && result != ERROR) begin
+        fail($sformatf("SCRATCH read after a refused write and a core reset got %s", result.name()));
+      end else if (result == OKAY && first_okay < 0) begin
+        first_okay = address_cycle - reset_rise[reset_rise.size() - 1];
+      end
+      wait_core_ready("core reset");
+    end
+    $display("core resets with refused writes: first SCRATCH read answered %0d clk cycles after rst_n rose",
+             first_okay);
+    check_held("after core resets");
+  endtask
+
   // Random traffic in chunks, each followed by a STATUS check
   task automatic test_random();
     int chunks;
@@ -3300,6 +3620,7 @@
       "registers": fork test_registers(); join
       "core_reset": fork test_core_reset(); join
       "fabric_reset": fork test_fabric_reset(); join
+      "readonly": fork test_readonly(); join
       "random": fork test_random(); join
       default: fail($sformatf("unknown test %s", test_name));
     endcase
