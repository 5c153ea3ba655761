--- a/rtl/cpr_registers.sv
+++ b/rtl/cpr_registers.sv
@@ -42,7 +42,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
-  localparam logic [31:0] IDENTIFIER = 32'h5343_0001;
+  localparam logic [31:0] IDENTIFIER = 32'h5343_0002;
 
   logic        start;
   logic        table_access;
@@ -62,6 +62,7 @@
   logic [5:0]  drain;
   logic [31:0] taken_count;
   logic [31:0] drop_count;
+  logic        dropped;           // STATUS.DROPPED
   logic        table_read_pending;
   logic [1:0]  table_read_select;
   logic [31:0] register_read_data;
@@ -106,7 +107,7 @@
     case (word)
       10'd0:   register_value = IDENTIFIER;
       10'd1:   register_value = {30'd0, adapt, run};
-      10'd2:   register_value = {31'd0, stopped};
+      10'd2:   register_value = {30'd0, dropped, stopped};
       10'd3:   register_value = {28'd0, step};
       10'd4:   register_value = {25'd0, decision_level};
       10'd8, 10'd9, 10'd10, 10'd11:
@@ -207,4 +208,14 @@
         drop_count <= drop_count + 32'd1;
     end
 
+  // DROPPED
+  // A drop at the edge of a clear sets the flag, so that no drop goes unseen.
+  always_ff @(posedge clk)
+    if (reset)
+      dropped <= 1'b0;
+    else if (dropped_strobe)
+      dropped <= 1'b1;
+    else if (register_write & (word == 10'd2) & request_strobe[0] & request_data[1])
+      dropped <= 1'b0;
+
 endmodule
--- a/tb/clock_gate_tb.sv
+++ b/tb/clock_gate_tb.sv
@@ -442,7 +442,7 @@
     stage = "register reads";
     take_snapshot();
     axi_read(ADDR_ID, data);
-    if (data !== 32'h5343_0001) fail($sformatf("ID reads %h", data));
+    if (data !== 32'h5343_0002) fail($sformatf("ID reads %h", data));
     axi_read(ADDR_PHASE_X, data);
     axi_read(ADDR_TAP_XX, data);
     cycles(PIPELINE_CYCLES);
--- a/tb/spantik_cpr_tb.sv
+++ b/tb/spantik_cpr_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
+  localparam logic [31:0] IDENTIFIER = 32'h5343_0002;
 
   localparam logic [12:0] ADDR_ID = 13'h000;
   localparam logic [12:0] ADDR_CONTROL = 13'h004;
@@ -165,6 +166,8 @@
   longint taken_edge[$];
   bit latency_check = 0;
 
+  bit dropped_expected = 0;     // the model's STATUS.DROPPED
+
   bit axi_abort = 0;
   bit axi_monitor_quiet = 0;
   longint last_accept_edge = -1;
@@ -454,6 +457,7 @@
     if (responded - accepted < 6)
       fail($sformatf("write response %0d cycles after acceptance, at least two axi_clk cycles expected",
         responded - accepted));
+    if (response === OKAY && address[12:2] == ADDR_STATUS[12:2] && strobe[0] && data[1]) dropped_expected = 0;
     done = 1;
   endtask
 
@@ -544,7 +548,7 @@
   // REGISTER MODEL
   function automatic logic [31:0] reset_value(input logic [12:0] address);
     case (address)
-      ADDR_ID: return 32'h5343_0001;
+      ADDR_ID: return IDENTIFIER;
       ADDR_CONTROL: return 32'h0000_0003;
       ADDR_STEP: return 32'h0000_0006;
       ADDR_DECISION_LEVEL: return 32'h0000_005A;
@@ -553,6 +557,10 @@
     endcase
   endfunction
 
+  function automatic logic [31:0] status_value(input logic stopped);
+    return {30'd0, dropped_expected, stopped};
+  endfunction
+
   function automatic bit is_tap(input logic [12:0] address);
     return address >= ADDR_TAP_XX && address <= ADDR_TAP_YY;
   endfunction
@@ -570,6 +578,8 @@
   endtask
 
   // RESETS
+  always @(negedge rst_n) dropped_expected = 0;
+
   // Both resets are asserted from time 0 and released at a negative edge of clk.
   task automatic power_on_reset(input int core_cycles, input int axi_cycles);
     longint ready_edge;
@@ -733,8 +743,8 @@
     logic [31:0] status;
     for (int poll = 0; poll < STOP_POLLS; poll++) begin
       read_register(ADDR_STATUS, status);
-      if (status === 32'h1) return;
-      if (status !== 32'h0) fail($sformatf("STATUS reads %h", status));
+      if (status === status_value(1'b1)) return;
+      if (status !== status_value(1'b0)) fail($sformatf("STATUS reads %h", status));
     end
     fail("STATUS.STOPPED did not rise");
   endtask
@@ -1177,7 +1187,7 @@
         if (done && (response !== OKAY || data !== 32'h3)) fail($sformatf("CONTROL after reset: %h %b", data, response));
         read_expect(ADDR_STEP, 32'h6, OKAY);
         read_expect(ADDR_DECISION_LEVEL, 32'h5A, OKAY);
-        read_expect(ADDR_ID, 32'h5343_0001, OKAY);
+        read_expect(ADDR_ID, IDENTIFIER, OKAY);
         read_expect(ADDR_STATUS, 32'h0, OKAY);
         read_expect(ADDR_DROP_COUNT, 32'h0, OKAY);
         read_register(ADDR_TAKEN_COUNT, data);
@@ -1415,7 +1425,7 @@
         if (accepted != axi_reset_s + 6)
           fail($sformatf("read held through the AXI reset accepted at edge %0d, expected %0d", accepted,
             axi_reset_s + 6));
-        if (data !== 32'h5343_0001 || response !== OKAY) fail("ID read after the AXI reset");
+        if (data !== IDENTIFIER || response !== OKAY) fail("ID read after the AXI reset");
 
         // configuration kept
         stage = "axi_reset configuration";
@@ -1612,7 +1622,7 @@
 
     // an access right after
     if (edge_count < core_reset_e + 4) begin
-      read_expect(ADDR_ID, 32'h5343_0001, OKAY);
+      read_expect(ADDR_ID, IDENTIFIER, OKAY);
       if (last_accept_edge != core_reset_e + 4)
         fail($sformatf("access after the reset accepted at edge %0d, expected %0d", last_accept_edge, core_reset_e + 4));
     end
@@ -1651,7 +1661,7 @@
     if (last_accept_edge != core_reset_e + 4)
       fail($sformatf("first access after both resets accepted at edge %0d, expected %0d", last_accept_edge,
         core_reset_e + 4));
-    if (data !== 32'h5343_0001 || response !== OKAY) fail("ID after both resets");
+    if (data !== IDENTIFIER || response !== OKAY) fail("ID after both resets");
     check_reset_values(0);
 
     for (int kind = 0; kind < 4; kind++) begin
@@ -1691,7 +1701,7 @@
     axi_monitor_quiet = 0;
     expected_accept = core_reset_e + 4;
     if (axi_reset_s + 6 > expected_accept) expected_accept = axi_reset_s + 6;
-    read_expect(ADDR_ID, 32'h5343_0001, OKAY);
+    read_expect(ADDR_ID, IDENTIFIER, OKAY);
     if (last_accept_edge != expected_accept)
       fail($sformatf("access after both resets accepted at edge %0d, expected %0d", last_accept_edge, expected_accept));
     check_reset_values(0);
@@ -1816,6 +1826,7 @@
     for (int i = 0; i < count; i++) begin
       clk_drive();
       if (expect_taken) taken_edge.push_back(edge_count + 1);
+      else dropped_expected = 1;
       eq_valid = 1'b1;
       eq_xi = 28'h0B_2D_5A3;
       eq_xq = 28'h5_4D_2B3 ^ 28'(i);
@@ -2029,7 +2040,7 @@
 
     // address bits [1:0] are ignored
     stage = "registers address bits";
-    read_expect(ADDR_ID + 13'h3, 32'h5343_0001, OKAY);
+    read_expect(ADDR_ID + 13'h3, IDENTIFIER, OKAY);
     read_expect(ADDR_STEP + 13'h2, 32'h6, OKAY);
 
     // refused while running
@@ -2152,7 +2163,7 @@
     // back-to-back reads while RREADY is low
     stage = "registers reads with RREADY low";
     reads_with_rready_low(ADDR_STEP, ADDR_DECISION_LEVEL, 32'h3, 32'h33);
-    reads_with_rready_low(ADDR_ID, ADDR_ID, 32'h5343_0001, 32'h5343_0001);
+    reads_with_rready_low(ADDR_ID, ADDR_ID, IDENTIFIER, IDENTIFIER);
 
     // counters
     stage = "registers counters";
@@ -2190,9 +2201,9 @@
     read_expect(ADDR_TAKEN_COUNT, 32'd36, OKAY);
     read_expect(ADDR_DROP_COUNT, 32'd23, OKAY);
     wait_stopped();
-    read_expect(ADDR_STATUS, 32'h1, OKAY);
+    read_expect(ADDR_STATUS, status_value(1'b1), OKAY);
     write_expect(ADDR_CONTROL, 32'h3, 4'hF, OKAY);
-    read_expect(ADDR_STATUS, 32'h0, OKAY);
+    read_expect(ADDR_STATUS, status_value(1'b0), OKAY);
     latency_check = 1;
     taken_edge.delete();
     observed.delete();
@@ -2203,8 +2214,291 @@
     if (observed.size() != 5) fail($sformatf("%0d outputs after RUN was set again, expected 5", observed.size()));
   endtask
 
+  // STATUS.DROPPED: set by a dropped cycle, held, and cleared by a write of 1 to bit 1 with byte 0 strobed. A
+  // clear and a count at one edge leave it set. STOPPED stays read-only, and every write completes with OKAY.
+  task automatic test_dropped();
+    logic [31:0] count;
+    logic [12:0] word_address;
+    logic [1:0] response;
+    bit done;
+    longint write_offset;
+    longint accept_offset;
+
+    stage = "dropped while running";
+    read_expect(ADDR_STATUS, 32'h0, OKAY);
+    drive_valid_cycles(12, 1);
+    cycles(PORT_LATENCY + 8);
+    read_expect(ADDR_TAKEN_COUNT, 32'd12, OKAY);
+    read_expect(ADDR_DROP_COUNT, 32'd0, OKAY);
+    read_expect(ADDR_STATUS, 32'h0, OKAY);
+    write_expect(ADDR_STATUS, 32'h1, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h0, OKAY);
+
+    stage = "dropped STOPPED read-only";
+    stop_block();
+    write_expect(ADDR_STATUS, 32'h0, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFE, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+
+    stage = "dropped set";
+    drive_valid_cycles(1, 0);
+    cycles(4);
+    read_expect(ADDR_DROP_COUNT, 32'd1, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+
+    stage = "dropped hold";
+    cycles(200);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    write_expect(ADDR_CONTROL, 32'h3, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h2, OKAY);
+    drive_valid_cycles(8, 1);
+    cycles(PORT_LATENCY + 8);
+    read_expect(ADDR_STATUS, 32'h2, OKAY);
+    read_expect(ADDR_TAKEN_COUNT, 32'd20, OKAY);
+    stop_block();
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+
+    // writes that must leave it set
+    stage = "dropped kept by writes";
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    write_expect(ADDR_STATUS, 32'h2, 4'b0000, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFD, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    write_expect(ADDR_STATUS, 32'h0000_0200, 4'b0010, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    write_expect(ADDR_ID, 32'h2, 4'hF, OKAY);
+    write_expect(ADDR_DECISION_LEVEL, 32'h5A, 4'hF, OKAY);
+    write_expect(ADDR_STATUS + 13'h4, 32'h6, 4'hF, OKAY);
+    read_expect(ADDR_STEP, 32'h6, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+
+    // word 2 of the table window is not STATUS
+    word_address = ADDR_TABLES + 13'h8;
+    write_expect(word_address, 32'h0000_0002, 4'hF, OKAY);
+    read_expect(word_address, 32'h0000_0002, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+
+    stage = "dropped clear";
+    write_expect(ADDR_STATUS, 32'h2, 4'b0001, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+    read_expect(ADDR_DROP_COUNT, 32'd1, OKAY);
+    write_expect(ADDR_STATUS, 32'h2, 4'b0001, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+    drive_valid_cycles(3, 0);
+    cycles(4);
+    read_expect(ADDR_DROP_COUNT, 32'd4, OKAY);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+
+    // cleared while running
+    drive_valid_cycles(2, 0);
+    cycles(4);
+    write_expect(ADDR_CONTROL, 32'h3, 4'hF, OKAY);
+    read_expect(ADDR_STATUS, 32'h2, OKAY);
+    write_expect(ADDR_STATUS, 32'h2, 4'h1, OKAY);
+    read_expect(ADDR_STATUS, 32'h0, OKAY);
+    read_expect(ADDR_DROP_COUNT, 32'd6, OKAY);
+    stop_block();
+
+    // a clear against a drop in each edge around it
+    stage = "dropped write edge";
+    find_write_edge(write_offset, accept_offset);
+    if (write_offset > 0) begin
+      for (int shift = -3; shift <= 2; shift++) clear_against_drop(shift, write_offset, accept_offset);
+      $display("register writes take effect %0d edges after acceptance, and a drop counted at that edge keeps DROPPED",
+        write_offset - accept_offset);
+    end
+
+    stage = "dropped core reset";
+    drive_valid_cycles(2, 0);
+    cycles(4);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    core_reset(CORE_RESET_MIN);
+    read_expect(ADDR_STATUS, 32'h0, OKAY);
+    read_expect(ADDR_DROP_COUNT, 32'h0, OKAY);
+
+    stage = "dropped AXI reset";
+    stop_block();
+    drive_valid_cycles(2, 0);
+    cycles(4);
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    axi_monitor_quiet = 1;
+    axi_reset(AXI_RESET_MIN);
+    until_edge(axi_reset_s + 2);
+    axi_monitor_quiet = 0;
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    read_expect(ADDR_DROP_COUNT, 32'd2, OKAY);
+    write_expect(ADDR_STATUS, 32'h2, 4'h1, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+
+    // a drop while the slave is in reset
+    axi_monitor_quiet = 1;
+    fork
+      axi_reset(AXI_RESET_MIN);
+      begin
+        cycles(4);
+        drive_valid_cycles(1, 0);
+      end
+    join
+    until_edge(axi_reset_s + 2);
+    axi_monitor_quiet = 0;
+    read_expect(ADDR_STATUS, 32'h3, OKAY);
+    read_expect(ADDR_DROP_COUNT, 32'd3, OKAY);
+
+    // a clear accepted in full as the AXI reset comes is still performed, with its response discarded
+    stage = "dropped clear cut by the AXI reset";
+    last_accept_edge = -1;
+    fork
+      axi_write(ADDR_STATUS, 32'h2, 4'h1, response, done);
+      begin
+        do axi_sample(); while (last_accept_edge < 0);
+        axi_monitor_quiet = 1;
+        axi_reset(AXI_RESET_MIN);
+        axi_abort = 1;
+      end
+    join
+    axi_abort = 0;
+    dropped_expected = 0;
+    until_edge(axi_reset_s + 2);
+    axi_monitor_quiet = 0;
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+  endtask
+
+  // Sets RUN while a cycle is offered at every edge. The write takes effect at the edge before the first taken
+  // cycle, and every offer before that is dropped. Offsets are from the edge that the transfers below start at.
+  task automatic find_write_edge(output longint write_offset, output longint accept_offset);
+    logic [31:0] taken_before;
+    logic [31:0] dropped_before;
+    logic [1:0] response;
+    bit done;
+    longint first_sample;
+    longint first_offered;
+    longint last_offered;
+    longint first_taken;
+
+    write_offset = -1;
+    accept_offset = -1;
+    read_register(ADDR_TAKEN_COUNT, taken_before);
+    read_register(ADDR_DROP_COUNT, dropped_before);
+    start_capture();
+    latency_check = 0;
+    axi_drive();
+    first_sample = edge_count + 8;
+    fork
+      begin
+        until_edge(first_sample - 2);
+        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, done);
+        accept_offset = last_accept_edge - first_sample;
+      end
+      begin
+        for (int cycle = 0; cycle < 48; cycle++) begin
+          clk_drive();
+          if (cycle == 0) first_offered = edge_count + 1;
+          last_offered = edge_count + 1;
+          drive_line({PAD_WIDTH'(0), 1'b1, VALID_BIT'(cycle * 32'h0103_0507)});
+        end
+        clk_drive();
+        drive_idle();
+      end
+    join
+    cycles(PORT_LATENCY + 8);
+    dropped_expected = 1;
+    if (!done || response !== OKAY) fail($sformatf("RUN set: done %0d response %b", done, response));
+    if (observed.size() == 0) begin
+      fail("no cycle taken after RUN was set");
+      return;
+    end
+    first_taken = observed_edge[0] - PORT_LATENCY;
+    if (first_taken <= first_offered || first_taken > last_offered) begin
+      fail($sformatf("first cycle taken at edge %0d, offered from %0d to %0d", first_taken, first_offered,
+        last_offered));
+      return;
+    end
+    read_expect(ADDR_TAKEN_COUNT, taken_before + 32'(last_offered - first_taken + 1), OKAY);
+    read_expect(ADDR_DROP_COUNT, dropped_before + 32'(first_taken - first_offered), OKAY);
+    stop_block();
+    write_offset = first_taken - 1 - first_sample;
+  endtask
+
+  // A clearing write started as in find_write_edge, so it takes effect at edge W = first_sample + write_offset,
+  // and one drop that DROP_COUNT counts at edge W + shift. The flag is left set from shift 0 on.
+  task automatic clear_against_drop(input int shift, input longint write_offset, input longint accept_offset);
+    logic [31:0] count;
+    logic [1:0] response;
+    bit done;
+    longint first_sample;
+    longint clear_edge;
+
+    stage = $sformatf("dropped clear with a drop counted at W %0s %0d", shift < 0 ? "-" : "+",
+      shift < 0 ? -shift : shift);
+    write_expect(ADDR_STATUS, 32'h2, 4'h1, OKAY);
+    read_expect(ADDR_STATUS, 32'h1, OKAY);
+    read_register(ADDR_DROP_COUNT, count);
+    axi_drive();
+    first_sample = edge_count + 8;
+    clear_edge = first_sample + write_offset;
+    fork
+      begin
+        until_edge(first_sample - 2);
+        axi_write(ADDR_STATUS, 32'h2, 4'h1, response, done);
+        if (last_accept_edge - first_sample != accept_offset)
+          fail($sformatf("clear accepted %0d edges after the start, RUN write %0d", last_accept_edge - first_sample,
+            accept_offset));
+        if (!done || response !== OKAY) fail($sformatf("clear: done %0d response %b", done, response));
+      end
+      begin
+        // offered at W + shift - 1, counted one edge later
+        if (edge_count > clear_edge + shift - 3) fail("drop offered too late in the sweep");
+        until_edge(clear_edge + shift - 3);
+        drive_valid_cycles(1, 0);
+      end
+    join
+    cycles(4);
+    dropped_expected = shift >= 0;
+    read_expect(ADDR_DROP_COUNT, count + 32'd1, OKAY);
+    read_expect(ADDR_STATUS, status_value(1'b1), OKAY);
+  endtask
+
+  // ID of revision B, at every byte address, after a write and after each reset.
+  task automatic test_identifier();
+    stage = "identifier";
+    for (int offset = 0; offset < 4; offset++) read_expect(ADDR_ID + 13'(offset), IDENTIFIER, OKAY);
+    write_expect(ADDR_ID, ~IDENTIFIER, 4'hF, OKAY);
+    read_expect(ADDR_ID, IDENTIFIER, OKAY);
+
+    stage = "identifier after the AXI reset";
+    axi_monitor_quiet = 1;
+    axi_reset(AXI_RESET_MIN);
+    until_edge(axi_reset_s + 2);
+    axi_monitor_quiet = 0;
+    read_expect(ADDR_ID, IDENTIFIER, OKAY);
+
+    stage = "identifier after the core reset";
+    core_reset(CORE_RESET_MIN);
+    read_expect(ADDR_ID, IDENTIFIER, OKAY);
+  endtask
+
+  // A comma-separated list names several tests, to be run in turn.
+  function automatic void split_tests(input string text, output string names[$]);
+    int first;
+    names.delete();
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
   // MAIN
   initial begin
+    string tests[$];
     rst_n = 1'b0;
     axi_rst_n = 1'b0;
     scan_en = 1'b0;
@@ -2223,25 +2517,32 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     $display("test %s, cases in %s", test_name, cases_dir);
+    split_tests(test_name, tests);
 
     // resets at their minimum lengths where the test is about them
-    if (test_name == "quiet_reset") power_on_reset(CORE_RESET_MIN, AXI_RESET_MIN);
-    else if (test_name != "resets_together") power_on_reset(2 * CORE_RESET_MIN, 2 * AXI_RESET_MIN);
+    if (tests[0] == "quiet_reset") power_on_reset(CORE_RESET_MIN, AXI_RESET_MIN);
+    else if (tests[0] != "resets_together") power_on_reset(2 * CORE_RESET_MIN, 2 * AXI_RESET_MIN);
 
-    case (test_name)
-      "workload": test_workload();
-      "offsets": test_offsets();
-      "bubbles": test_bubbles();
-      "latency": test_latency();
-      "core_reset": test_core_reset();
-      "axi_reset": test_axi_reset();
-      "resets_together": test_resets_together();
-      "tables": test_tables();
-      "quiet_reset": test_quiet_reset();
-      "registers": test_registers();
-      "phases": test_phases();
-      default: fail({"unknown test ", test_name});
-    endcase
+    // each test of a list after the first starts from a core reset
+    foreach (tests[i]) begin
+      if (i > 0) core_reset(CORE_RESET_MIN);
+      case (tests[i])
+        "workload": test_workload();
+        "offsets": test_offsets();
+        "bubbles": test_bubbles();
+        "latency": test_latency();
+        "core_reset": test_core_reset();
+        "axi_reset": test_axi_reset();
+        "resets_together": test_resets_together();
+        "tables": test_tables();
+        "quiet_reset": test_quiet_reset();
+        "registers": test_registers();
+        "phases": test_phases();
+        "dropped": test_dropped();
+        "identifier": test_identifier();
+        default: fail({"unknown test ", tests[i]});
+      endcase
+    end
     cycles(8);
     finish_bench();
   end
