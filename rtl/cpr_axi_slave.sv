// AXI4-Lite slave that performs one transfer at a time through a request to the core.
module cpr_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_open,           // core out of reset and none requested

  // AXI4-Lite
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] s_axi_awaddr,        // bits [1:0] are ignored
  input  logic [12:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // core request
  output logic        request,
  output logic        request_write,
  output logic [12:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [1:0]  response,
  input  logic [31:0] read_data,
  output logic        slave_quiet          // readys low and no core access pending
);

  logic        write_address_accept;
  logic        write_data_accept;
  logic        read_address_accept;
  logic        write_response_taken;
  logic        read_response_taken;
  logic        answer;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        write_done;
  logic        read_done;
  logic [12:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [12:2] read_address;

  logic        read_waits;
  logic        issue_write;
  logic        issue_read;
  logic        reset_write;
  logic        reset_read;
  logic        issue;
  logic        pending;
  logic        ready_gate;

  // CHANNEL HANDSHAKES
  assign write_address_accept = s_axi_awvalid & s_axi_awready;
  assign write_data_accept = s_axi_wvalid & s_axi_wready;
  assign read_address_accept = s_axi_arvalid & s_axi_arready;
  assign write_response_taken = s_axi_bvalid & s_axi_bready;
  assign read_response_taken = s_axi_rvalid & s_axi_rready;
  assign answer = request & acknowledge;

  assign write_address_held_next = (write_address_held & ~write_response_taken) | write_address_accept;
  assign write_data_held_next = (write_data_held & ~write_response_taken) | write_data_accept;
  assign read_address_held_next = (read_address_held & ~read_response_taken) | read_address_accept;

  // ORDER OF ACCESSES
  // A read accepted together with a write waits for the write, so it returns the new value.
  assign read_waits = (write_address_held | write_data_held) & ~write_done;
  assign issue_write = write_address_held & write_data_held & ~write_done & ~request & ~acknowledge;
  assign issue_read = read_address_held & ~read_done & ~read_waits & ~request & ~acknowledge;
  // An AXI reset clears the held channels, but a transfer that is complete at
  // that edge, its last channel accepted at the edge itself included, is still
  // issued, so that no accepted write is lost. Its answer is discarded.
  assign reset_write = axi_reset & core_open & (write_address_held | write_address_accept)
                     & (write_data_held | write_data_accept) & ~write_done & ~request & ~acknowledge;
  assign reset_read = axi_reset & core_open & (read_address_held | read_address_accept) & ~read_done
                    & ~reset_write & ~read_waits & ~request & ~acknowledge;
  assign issue = (issue_write | issue_read) & ~axi_reset | reset_write | reset_read;

  assign pending = (write_address_held & write_data_held & ~write_done) | (read_address_held & ~read_done & ~read_waits) | request;
  assign slave_quiet = ~s_axi_awready & ~s_axi_wready & ~s_axi_arready & ~pending;

  // READYS
  // After an AXI reset the readys also wait for the core to drop an acknowledge whose answer was discarded.
  assign ready_gate = core_open & ~acknowledge;

  always_ff @(posedge axi_clk)
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end
    else begin
      s_axi_awready <= ready_gate & ~write_address_held_next & (~read_address_held_next | write_data_held_next);
      s_axi_wready  <= ready_gate & ~write_data_held_next & (~read_address_held_next | write_address_held_next);
      s_axi_arready <= ready_gate & ~write_address_held_next & ~write_data_held_next & ~read_address_held_next;
    end

  // HELD CHANNELS
  always_ff @(posedge axi_clk)
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
    end
    else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
    end

  always_ff @(posedge axi_clk) begin
    if (write_address_accept)
      write_address <= s_axi_awaddr[12:2];
    if (write_data_accept) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_accept)
      read_address <= s_axi_araddr[12:2];
  end

  // CORE REQUEST
  // With the core in reset or about to enter it as well, as at power-up, an
  // AXI reset issues nothing and clears the request.
  always_ff @(posedge axi_clk)
    if (issue)
      request <= 1'b1;
    else if (answer | axi_reset & ~core_open)
      request <= 1'b0;

  always_ff @(posedge axi_clk)
    if (issue_write & ~axi_reset | reset_write) begin
      request_write   <= 1'b1;
      request_address <= write_address_accept ? s_axi_awaddr[12:2] : write_address;
      request_data    <= write_data_accept ? s_axi_wdata : write_data;
      request_strobe  <= write_data_accept ? s_axi_wstrb : write_strobe;
    end
    else if (issue_read & ~axi_reset | reset_read) begin
      request_write   <= 1'b0;
      request_address <= read_address_accept ? s_axi_araddr[12:2] : read_address;
    end

  // RESPONSES
  always_ff @(posedge axi_clk)
    if (axi_reset) begin
      write_done   <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= 2'b00;
    end
    else if (answer & request_write) begin
      write_done   <= 1'b1;
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= response;
    end
    else if (write_response_taken) begin
      write_done   <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end

  always_ff @(posedge axi_clk)
    if (axi_reset) begin
      read_done    <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= 2'b00;
      s_axi_rdata  <= '0;
    end
    else if (answer & ~request_write) begin
      read_done    <= 1'b1;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= response;
      s_axi_rdata  <= read_data;
    end
    else if (read_response_taken) begin
      read_done    <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end

endmodule
