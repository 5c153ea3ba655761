--- a/rtl/cpr_axi_slave.sv
+++ b/rtl/cpr_axi_slave.sv
@@ -2,6 +2,7 @@
 module cpr_axi_slave (
   input  logic        axi_clk,
   input  logic        axi_reset,
+  input  logic        axi_rst_n,           // pin, not synchronized
   input  logic        core_open,           // core out of reset and none requested
 
   // AXI4-Lite
@@ -52,6 +53,8 @@
   logic        read_address_held_next;
   logic        write_done;
   logic        read_done;
+  logic        write_valid;
+  logic        read_valid;
   logic [12:2] write_address;
   logic [31:0] write_data;
   logic [3:0]  write_strobe;
@@ -70,8 +73,8 @@
   assign write_address_accept = s_axi_awvalid & s_axi_awready;
   assign write_data_accept = s_axi_wvalid & s_axi_wready;
   assign read_address_accept = s_axi_arvalid & s_axi_arready;
-  assign write_response_taken = s_axi_bvalid & s_axi_bready;
-  assign read_response_taken = s_axi_rvalid & s_axi_rready;
+  assign write_response_taken = write_valid & s_axi_bready;
+  assign read_response_taken = read_valid & s_axi_rready;
   assign answer = request & acknowledge;
 
   assign write_address_held_next = (write_address_held & ~write_response_taken) | write_address_accept;
@@ -160,35 +163,41 @@
   always_ff @(posedge axi_clk)
     if (axi_reset) begin
       write_done   <= 1'b0;
-      s_axi_bvalid <= 1'b0;
+      write_valid  <= 1'b0;
       s_axi_bresp  <= 2'b00;
     end
     else if (answer & request_write) begin
       write_done   <= 1'b1;
-      s_axi_bvalid <= 1'b1;
+      write_valid  <= 1'b1;
       s_axi_bresp  <= response;
     end
     else if (write_response_taken) begin
       write_done   <= 1'b0;
-      s_axi_bvalid <= 1'b0;
+      write_valid  <= 1'b0;
     end
 
   always_ff @(posedge axi_clk)
     if (axi_reset) begin
       read_done    <= 1'b0;
-      s_axi_rvalid <= 1'b0;
+      read_valid   <= 1'b0;
       s_axi_rresp  <= 2'b00;
       s_axi_rdata  <= '0;
     end
     else if (answer & ~request_write) begin
       read_done    <= 1'b1;
-      s_axi_rvalid <= 1'b1;
+      read_valid   <= 1'b1;
       s_axi_rresp  <= response;
       s_axi_rdata  <= read_data;
     end
     else if (read_response_taken) begin
       read_done    <= 1'b0;
-      s_axi_rvalid <= 1'b0;
+      read_valid   <= 1'b0;
     end
 
+  // Gate the valids with the pin itself to hold them low whenever axi_rst_n is low, as AXI asks of a slave in
+  // reset. The registers still clear at the synchronized reset, which leaves both low before the pin rises, and
+  // its release does not reach the ports.
+  assign s_axi_bvalid = write_valid & axi_rst_n;
+  assign s_axi_rvalid = read_valid & axi_rst_n;
+
 endmodule
--- a/rtl/spantik_cpr.sv
+++ b/rtl/spantik_cpr.sv
@@ -139,6 +139,7 @@
   cpr_axi_slave u_axi_slave (
     .axi_clk         (axi_clk),
     .axi_reset       (axi_reset),
+    .axi_rst_n       (axi_rst_n),
     .core_open       (core_open),
     .s_axi_awaddr    (s_axi_awaddr),
     .s_axi_awvalid   (s_axi_awvalid),
--- a/tb/spantik_cpr_tb.sv
+++ b/tb/spantik_cpr_tb.sv
@@ -185,6 +185,8 @@
   longint entry_earliest = 0;                // range of H + 2 - A over the entry sweep
   longint entry_latest = 0;
   bit sweep_done = 0;
+  realtime axi_rst_n_time = 0.0;            // last change of axi_rst_n
+  bit valids_held = 0;                      // s_axi_bvalid and s_axi_rvalid must not change
 
   logic [31:0] scratch32 [0:MAX_REGISTER_LINES];
   logic [47:0] scratch48 [0:MAX_REGISTER_LINES];
@@ -386,6 +388,36 @@
     end
   end
 
+  // AXI RESET MONITOR
+  // Both response valids are low at every axi_clk edge while axi_rst_n is low, from the power-on state on, and
+  // at its release. An edge is judged when axi_rst_n was already low at its sample point.
+  initial forever begin
+    @(axi_rst_n);
+    axi_rst_n_time = $realtime;
+  end
+
+  initial forever begin
+    axi_sample();
+    if (axi_rst_n === 1'b0 && axi_rst_n_time < $realtime && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
+      fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b at axi_clk edge %0d, axi_rst_n low since %.3f ns",
+        s_axi_bvalid, s_axi_rvalid, next_edge, axi_rst_n_time));
+  end
+
+  initial forever begin
+    @(posedge axi_rst_n);
+    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
+      fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b as axi_rst_n rose", s_axi_bvalid, s_axi_rvalid));
+    #1ps;
+    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
+      fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b 1 ps after axi_rst_n rose", s_axi_bvalid, s_axi_rvalid));
+  end
+
+  initial forever begin
+    @(s_axi_bvalid or s_axi_rvalid);
+    if (valids_held)
+      fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b changed while held low", s_axi_bvalid, s_axi_rvalid));
+  end
+
   // AXI MASTER
   // Address and data of a write are offered together unless data_delay (axi_clk cycles) holds the data back.
   // A transfer that an AXI reset cuts off is abandoned through axi_abort.
@@ -2205,2 +2237,117 @@
 
+  // Responses left waiting, their readys low, while axi_rst_n falls at three points of each phase of axi_clk.
+  task automatic test_axi_reset_valids();
+    int offsets [6];
+    int count;
+    offsets = '{1, period_ps / 2, period_ps - 30, period_ps + 1, period_ps + period_ps / 2, 2 * period_ps - 30};
+    count = 0;
+    for (int kind = 0; kind < 3; kind++) begin
+      foreach (offsets[i]) begin
+        response_through_axi_reset(kind, offsets[i], AXI_RESET_MIN + (kind + i) % 3);
+        count++;
+      end
+    end
+
+    stage = "axi_reset_valids end";
+    write_expect(ADDR_STEP, 32'h6, 4'hF, OKAY);
+    read_expect(ADDR_STEP, 32'h6, OKAY);
+    $display("responses cut by the AXI reset: %0d cases", count);
+  endtask
+
+  // Kinds: 0 ID read, 1 STATUS write, 2 STEP write. The offset (ps) is from a rising edge of axi_clk, and the
+  // reset lasts length axi_clk cycles.
+  task automatic response_through_axi_reset(input int kind, input int offset, input int length);
+    string access;
+    logic [12:0] address;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] value;
+    bit address_taken;
+    bit data_taken;
+    bit waiting;
+    int waited;
+
+    address = kind == 0 ? ADDR_ID : kind == 1 ? ADDR_STATUS : ADDR_STEP;
+    access = kind == 0 ? "read of" : "write to";
+    stage = $sformatf("axi_reset_valids %s %h, axi_rst_n low from %0d ps after an axi_clk rise for %0d cycles",
+      access, address, offset, length);
+    read_register(address, old_value);
+    data = kind == 1 ? 32'hFFFF_FFFD : old_value ^ 32'h5;    // bit 1 of STATUS clears DROPPED in revision B
+
+    // transfer with its response left waiting
+    axi_start();
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (kind == 0) begin
+      s_axi_araddr = address;
+      s_axi_arvalid = 1'b1;
+    end else begin
+      s_axi_awaddr = address;
+      s_axi_awvalid = 1'b1;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'hF;
+      s_axi_wvalid = 1'b1;
+    end
+    waited = 0;
+    waiting = 0;
+    while (!waiting && waited <= AXI_TIMEOUT) begin
+      axi_sample();
+      waiting = kind == 0 ? s_axi_rvalid === 1'b1 : s_axi_bvalid === 1'b1;
+      address_taken = (s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1);
+      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
+      axi_drive();
+      if (address_taken) begin
+        s_axi_arvalid = 1'b0;
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_taken) s_axi_wvalid = 1'b0;
+      waited++;
+    end
+    if (!waiting) begin
+      fail("no response");
+      s_axi_arvalid = 1'b0;
+      s_axi_awvalid = 1'b0;
+      s_axi_wvalid = 1'b0;
+      s_axi_bready = 1'b1;
+      s_axi_rready = 1'b1;
+      return;
+    end
+    if (kind == 0 && (s_axi_rresp !== OKAY || s_axi_rdata !== reset_value(ADDR_ID)))
+      fail($sformatf("read of ID: %h response %b", s_axi_rdata, s_axi_rresp));
+    if (kind != 0 && s_axi_bresp !== OKAY) fail($sformatf("write response %b", s_axi_bresp));
+    cycles(4);
+
+    // AXI reset
+    @(posedge axi_clk);
+    #(offset * 1ps);
+    axi_monitor_quiet = 1;
+    axi_rst_n = 1'b0;
+    #1ps;
+    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
+      fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b 1 ps after axi_rst_n fell", s_axi_bvalid, s_axi_rvalid));
+    valids_held = 1;
+    #((2 * length * period_ps - 1) * 1ps);
+    axi_rst_n = 1'b1;
+    axi_reset_s = even_at_or_after(edge_count + 1);
+    until_edge(axi_reset_s + 2);
+    axi_monitor_quiet = 0;
+
+    // first transfer after the reset
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    valids_held = 0;
+    read_expect(ADDR_ID, reset_value(ADDR_ID), OKAY);
+    if (last_accept_edge != axi_reset_s + 6)
+      fail($sformatf("read after the AXI reset accepted at edge %0d, expected %0d", last_accept_edge,
+        axi_reset_s + 6));
+
+    // the write accepted before the reset was performed
+    if (kind == 1) read_expect(ADDR_STATUS, old_value, OKAY);
+    if (kind == 2) read_expect(ADDR_STEP, data, OKAY);
+
+    read_register(ADDR_STEP, value);
+    write_expect(ADDR_STEP, value ^ 32'hF, 4'hF, OKAY);
+    read_expect(ADDR_STEP, value ^ 32'hF, OKAY);
+  endtask
+
   // MAIN
