// Proof environment of the AXI ready gate: clocks, resets, a free AXI master and the handshake units.
module ready_gate_env #(
  parameter int CORE_RESET_STEPS = 32,           // rst_n low for 16 clk cycles
  parameter int AXI_RESET_STEPS = 32             // axi_rst_n low for 8 axi_clk cycles
) (
  (* gclk *)
  input logic        step_clock,                 // one step is half a clk cycle
  input logic        rst_n_next,
  input logic        axi_rst_n_next,
  input logic [12:0] awaddr_next,
  input logic        awvalid_next,
  input logic [31:0] wdata_next,
  input logic [3:0]  wstrb_next,
  input logic        wvalid_next,
  input logic        bready_next,
  input logic [12:0] araddr_next,
  input logic        arvalid_next,
  input logic        rready_next,
  input logic        taken,
  input logic        taken_strobe,
  input logic        dropped_strobe,
  input logic [11:0] phase_x,
  input logic [11:0] phase_y,
  input logic [95:0] taps,
  input logic [31:0] table_read_data [4]
);

  // CLOCKS
  // axi_clk rises with every other rising edge of clk.
  logic [1:0] phase = 2'd0;
  logic       clk;
  logic       axi_clk;

  always @(posedge step_clock)
    phase <= phase + 2'd1;

  assign clk = phase[0];
  assign axi_clk = (phase == 2'd1) | (phase == 2'd2);

  // RESETS
  // Both resets are asserted at power-up for the longer of the two minimum
  // lengths. Later low pulses of each last at least its minimum length and
  // may start and end at any step.
  localparam int POWER_UP_STEPS = 32;

  logic       rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  logic [5:0] core_low_steps = 6'd1;
  logic [5:0] axi_low_steps = 6'd1;
  logic [5:0] startup_steps = 6'd0;
  logic       settled;                           // the power-up resets have lasted their minimum

  always @(posedge step_clock)
    if (!settled)
      startup_steps <= startup_steps + 6'd1;

  assign settled = startup_steps >= 6'(POWER_UP_STEPS);

  always @(posedge step_clock) begin
    rst_n          <= rst_n_next;
    axi_rst_n      <= axi_rst_n_next;
    core_low_steps <= rst_n_next ? 6'd0 : (core_low_steps == 6'h3F) ? core_low_steps : core_low_steps + 6'd1;
    axi_low_steps  <= axi_rst_n_next ? 6'd0 : (axi_low_steps == 6'h3F) ? axi_low_steps : axi_low_steps + 6'd1;
  end

  always @* begin
    if (!settled)
      assume (!rst_n_next && !axi_rst_n_next);
    if (!rst_n && core_low_steps < 6'(CORE_RESET_STEPS))
      assume (!rst_n_next);
    if (!axi_rst_n && axi_low_steps < 6'(AXI_RESET_STEPS))
      assume (!axi_rst_n_next);
  end

  // AXI MASTER
  // Registers on axi_clk that follow no protocol rule.
  logic [12:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [12:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_rready;

  always_ff @(posedge axi_clk) begin
    s_axi_awaddr  <= awaddr_next;
    s_axi_awvalid <= awvalid_next;
    s_axi_wdata   <= wdata_next;
    s_axi_wstrb   <= wstrb_next;
    s_axi_wvalid  <= wvalid_next;
    s_axi_bready  <= bready_next;
    s_axi_araddr  <= araddr_next;
    s_axi_arvalid <= arvalid_next;
    s_axi_rready  <= rready_next;
  end

  // HANDSHAKE UNITS
  logic        axi_reset;
  logic        core_open;
  logic        core_reset;
  logic [3:0]  lane_reset;
  logic        slave_quiet;
  logic        request;
  logic        request_write;
  logic [12:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [1:0]  response;
  logic [31:0] read_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  cpr_reset_control u_reset_control (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .slave_quiet (slave_quiet),
    .acknowledge (acknowledge),
    .axi_reset   (axi_reset),
    .core_open   (core_open),
    .core_reset  (core_reset),
    .lane_reset  (lane_reset)
  );

  cpr_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .core_open       (core_open),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response        (response),
    .read_data       (read_data),
    .slave_quiet     (slave_quiet)
  );

  cpr_registers u_registers (
    .clk              (clk),
    .reset            (core_reset),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .response         (response),
    .read_data        (read_data),
    .taken            (taken),
    .taken_strobe     (taken_strobe),
    .dropped_strobe   (dropped_strobe),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .taps             (taps),
    .run              (),
    .adapt            (),
    .step             (),
    .decision_level   (),
    .stopped          (),
    .tap_write        (),
    .tap_select       (),
    .tap_value        (),
    .table_enable     (),
    .table_write      (),
    .table_address    (),
    .table_write_data (),
    .table_read_data  (table_read_data)
  );

  // READY GATE
  // open_ready is set when the gate without its acknowledge term would raise
  // a ready at this axi_clk edge.
  logic write_address_next;
  logic write_data_next;
  logic read_address_next;
  logic open_ready;

  assign write_address_next = u_axi_slave.write_address_held_next;
  assign write_data_next = u_axi_slave.write_data_held_next;
  assign read_address_next = u_axi_slave.read_address_held_next;
  assign open_ready = ~write_address_next & (~read_address_next | write_data_next)
                    | ~write_data_next & (~read_address_next | write_address_next)
                    | ~write_address_next & ~write_data_next & ~read_address_next;

  always @(posedge axi_clk)
    if (settled && !axi_reset && core_open) begin
      acknowledge_never_decides: assert (!(acknowledge && open_ready));
      acknowledge_while_open: cover (acknowledge);
    end

  // REACH
  // The proof means something only if an AXI reset can meet a core access,
  // the readys can rise after it, and the core can enter reset after running.
  logic axi_reset_met_access = 1'b0;
  logic core_was_open = 1'b0;

  always @(posedge axi_clk) begin
    if (settled && axi_reset && (request || acknowledge))
      axi_reset_met_access <= 1'b1;
    if (settled && core_open)
      core_was_open <= 1'b1;
  end

  always @(posedge axi_clk)
    if (settled) begin
      access_in_axi_reset: cover (axi_reset && request);
      ready_after_met_reset: cover (axi_reset_met_access && !axi_reset && s_axi_arready);
      core_reset_after_open: cover (core_was_open && core_reset);
    end

endmodule
