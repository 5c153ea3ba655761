// Top of Spantik-CPR around the four lane partitions.
module spantik_cpr
  import spantik_pkg::*;
(
  input  logic                     clk,
  input  logic                     axi_clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,

  // equalizer
  input  logic                     eq_valid,
  input  logic [7*POSITIONS-1:0]   eq_xi,
  input  logic [7*POSITIONS-1:0]   eq_xq,
  input  logic [7*POSITIONS-1:0]   eq_yi,
  input  logic [7*POSITIONS-1:0]   eq_yq,

  // FEC
  output logic                     fec_valid,
  output logic [8*POSITIONS-1:0]   fec_xi,
  output logic [8*POSITIONS-1:0]   fec_xq,
  output logic [8*POSITIONS-1:0]   fec_yi,
  output logic [8*POSITIONS-1:0]   fec_yq,
  output logic [2*POSITIONS-1:0]   fec_xbits,
  output logic [2*POSITIONS-1:0]   fec_ybits,

  // AXI4-Lite
  input  logic [12:0]              s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [12:0]              s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  // scan
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,                 // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int TOP_SCAN = TOP_CLK_CHAINS + TOP_AXI_CHAINS;
  localparam int LANE_SYMBOL_BITS = 7 * LANE_POSITIONS;
  localparam int LANE_ERROR_BITS = 36 * LANE_POSITIONS;

  typedef struct packed {
    logic [8*LANE_POSITIONS-1:0] xi;
    logic [8*LANE_POSITIONS-1:0] xq;
    logic [8*LANE_POSITIONS-1:0] yi;
    logic [8*LANE_POSITIONS-1:0] yq;
    logic [2*LANE_POSITIONS-1:0] xbits;
    logic [2*LANE_POSITIONS-1:0] ybits;
  } lane_fec_t;

  // resets
  logic                       axi_reset;
  logic                       core_open;
  logic                       core_reset;
  logic [LANES-1:0]           lane_reset;

  // request handshake
  logic                       slave_quiet;
  logic                       request;
  logic                       request_write;
  logic [12:2]                request_address;
  logic [31:0]                request_data;
  logic [3:0]                 request_strobe;
  logic                       acknowledge;
  logic [1:0]                 response;
  logic [31:0]                read_data;

  // registers
  logic                       run;
  logic                       adapt;
  logic [3:0]                 step;
  logic [6:0]                 decision_level;
  logic                       stopped;
  logic                       tap_write;
  logic [1:0]                 tap_select;
  logic [23:0]                tap_value;
  logic [3:0]                 table_enable;
  logic                       table_write;
  logic [7:0]                 table_address;
  logic [31:0]                table_write_data;
  logic [31:0]                table_read_data [4];

  // pipeline
  logic                       taken;
  logic                       dropped;                  // eq_valid was high with RUN clear
  logic                       input_clock;
  logic [7*POSITIONS-1:0]     symbol_xi;
  logic [7*POSITIONS-1:0]     symbol_xq;
  logic [7*POSITIONS-1:0]     symbol_yi;
  logic [7*POSITIONS-1:0]     symbol_yq;
  logic [33:0]                stage_valid;              // bit n: the registers loaded at edge n hold a taken cycle
  logic [LANES*56-1:0]        partial_sum;
  logic signed [19:0]         window [4];
  logic [9:0]                 estimate_x;
  logic [9:0]                 estimate_y;
  logic [11:0]                phase_x;
  logic [11:0]                phase_y;
  logic [23:0]                rotation_x;
  logic [23:0]                rotation_y;
  logic [47:0]                rotation;
  logic [95:0]                taps;
  logic [36*POSITIONS-1:0]    lane_error;
  logic [3:0]                 lane_quadrant [LANES];
  logic [3:0]                 quadrant_link;
  logic [LANES-1:0]           lane_fec_valid;
  lane_fec_t                  lane_fec [LANES];
  logic [LANES-1:0]           fec_clock;

  // RESETS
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

  // AXI4-LITE SLAVE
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

  // REGISTER FILE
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
    .taken_strobe     (stage_valid[0]),
    .dropped_strobe   (dropped),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .taps             (taps),
    .run              (run),
    .adapt            (adapt),
    .step             (step),
    .decision_level   (decision_level),
    .stopped          (stopped),
    .tap_write        (tap_write),
    .tap_select       (tap_select),
    .tap_value        (tap_value),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data)
  );

  // INPUT REGISTER, EDGE 0
  assign taken = eq_valid & run & ~core_reset;

  cpr_clock_gate u_input_gate (
    .clk       (clk),
    .reset     (core_reset),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    symbol_xi <= eq_xi;
    symbol_xq <= eq_xq;
    symbol_yi <= eq_yi;
    symbol_yq <= eq_yq;
  end

  always_ff @(posedge clk)
    if (core_reset) begin
      stage_valid <= '0;
      dropped     <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[32:0], taken};
      dropped     <= eq_valid & ~run;
    end

  // LANE PARTITIONS
  // Each partition takes the quadrant of the one before it, and partition 0 takes that of partition 3 through the link register.
  cpr_lane u_lane0 (
    .clk           (clk),
    .rst_in        (lane_reset[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN +: LANE_SCAN_CHAINS]),
    .sym_valid_in  (stage_valid[0]),
    .sym_xi_in     (symbol_xi[0 +: LANE_SYMBOL_BITS]),
    .sym_xq_in     (symbol_xq[0 +: LANE_SYMBOL_BITS]),
    .sym_yi_in     (symbol_yi[0 +: LANE_SYMBOL_BITS]),
    .sym_yq_in     (symbol_yq[0 +: LANE_SYMBOL_BITS]),
    .tap_in        (taps),
    .rot_in        (rotation),
    .level_in      (decision_level),
    .psum_out      (partial_sum[0 +: 56]),
    .err_out       (lane_error[0 +: LANE_ERROR_BITS]),
    .quad_in       (quadrant_link),
    .quad_out      (lane_quadrant[0]),
    .fec_valid_out (lane_fec_valid[0]),
    .fec_xi_out    (lane_fec[0].xi),
    .fec_xq_out    (lane_fec[0].xq),
    .fec_yi_out    (lane_fec[0].yi),
    .fec_yq_out    (lane_fec[0].yq),
    .fec_xbits_out (lane_fec[0].xbits),
    .fec_ybits_out (lane_fec[0].ybits)
  );

  cpr_lane u_lane1 (
    .clk           (clk),
    .rst_in        (lane_reset[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN+1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN+1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .sym_valid_in  (stage_valid[0]),
    .sym_xi_in     (symbol_xi[1*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_xq_in     (symbol_xq[1*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_yi_in     (symbol_yi[1*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_yq_in     (symbol_yq[1*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .tap_in        (taps),
    .rot_in        (rotation),
    .level_in      (decision_level),
    .psum_out      (partial_sum[1*56 +: 56]),
    .err_out       (lane_error[1*LANE_ERROR_BITS +: LANE_ERROR_BITS]),
    .quad_in       (lane_quadrant[0]),
    .quad_out      (lane_quadrant[1]),
    .fec_valid_out (lane_fec_valid[1]),
    .fec_xi_out    (lane_fec[1].xi),
    .fec_xq_out    (lane_fec[1].xq),
    .fec_yi_out    (lane_fec[1].yi),
    .fec_yq_out    (lane_fec[1].yq),
    .fec_xbits_out (lane_fec[1].xbits),
    .fec_ybits_out (lane_fec[1].ybits)
  );

  cpr_lane u_lane2 (
    .clk           (clk),
    .rst_in        (lane_reset[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN+2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN+2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .sym_valid_in  (stage_valid[0]),
    .sym_xi_in     (symbol_xi[2*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_xq_in     (symbol_xq[2*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_yi_in     (symbol_yi[2*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_yq_in     (symbol_yq[2*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .tap_in        (taps),
    .rot_in        (rotation),
    .level_in      (decision_level),
    .psum_out      (partial_sum[2*56 +: 56]),
    .err_out       (lane_error[2*LANE_ERROR_BITS +: LANE_ERROR_BITS]),
    .quad_in       (lane_quadrant[1]),
    .quad_out      (lane_quadrant[2]),
    .fec_valid_out (lane_fec_valid[2]),
    .fec_xi_out    (lane_fec[2].xi),
    .fec_xq_out    (lane_fec[2].xq),
    .fec_yi_out    (lane_fec[2].yi),
    .fec_yq_out    (lane_fec[2].yq),
    .fec_xbits_out (lane_fec[2].xbits),
    .fec_ybits_out (lane_fec[2].ybits)
  );

  cpr_lane u_lane3 (
    .clk           (clk),
    .rst_in        (lane_reset[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN+3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN+3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .sym_valid_in  (stage_valid[0]),
    .sym_xi_in     (symbol_xi[3*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_xq_in     (symbol_xq[3*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_yi_in     (symbol_yi[3*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .sym_yq_in     (symbol_yq[3*LANE_SYMBOL_BITS +: LANE_SYMBOL_BITS]),
    .tap_in        (taps),
    .rot_in        (rotation),
    .level_in      (decision_level),
    .psum_out      (partial_sum[3*56 +: 56]),
    .err_out       (lane_error[3*LANE_ERROR_BITS +: LANE_ERROR_BITS]),
    .quad_in       (lane_quadrant[2]),
    .quad_out      (lane_quadrant[3]),
    .fec_valid_out (lane_fec_valid[3]),
    .fec_xi_out    (lane_fec[3].xi),
    .fec_xq_out    (lane_fec[3].xq),
    .fec_yi_out    (lane_fec[3].yi),
    .fec_yq_out    (lane_fec[3].yq),
    .fec_xbits_out (lane_fec[3].xbits),
    .fec_ybits_out (lane_fec[3].ybits)
  );

  // QUADRANT LINK, EDGE 29
  // Loaded only in taken cycles, so partition 0 pairs its symbol with the last taken symbol before it.
  always_ff @(posedge clk)
    if (core_reset)
      quadrant_link <= '0;
    else if (stage_valid[28])
      quadrant_link <= lane_quadrant[LANES-1];

  // PHASE WINDOW, EDGES 7 TO 11
  cpr_window u_window (
    .clk            (clk),
    .reset          (core_reset),
    .sum_valid      (stage_valid[7]),
    .partial_sum_in (partial_sum),
    .window         (window)
  );

  // ARCTANGENT, EDGES 12 TO 20
  cpr_arctangent u_arctangent_x (
    .clk              (clk),
    .scan_en          (scan_en),
    .window_real      (window[0]),
    .window_imag      (window[1]),
    .read_valid       (stage_valid[17]),
    .data_valid       (stage_valid[18]),
    .estimate         (estimate_x),
    .stopped          (stopped),
    .table_enable     (table_enable[0]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data[0])
  );

  cpr_arctangent u_arctangent_y (
    .clk              (clk),
    .scan_en          (scan_en),
    .window_real      (window[2]),
    .window_imag      (window[3]),
    .read_valid       (stage_valid[17]),
    .data_valid       (stage_valid[18]),
    .estimate         (estimate_y),
    .stopped          (stopped),
    .table_enable     (table_enable[1]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data[1])
  );

  // PHASE-JUMP CORRECTION, EDGE 21
  cpr_phase_track u_phase_track_x (
    .clk            (clk),
    .reset          (core_reset),
    .estimate_valid (stage_valid[20]),
    .estimate       (estimate_x),
    .phase          (phase_x)
  );

  cpr_phase_track u_phase_track_y (
    .clk            (clk),
    .reset          (core_reset),
    .estimate_valid (stage_valid[20]),
    .estimate       (estimate_y),
    .phase          (phase_y)
  );

  // ROTATION FACTOR, EDGES 22 AND 23
  cpr_rotation u_rotation_x (
    .clk              (clk),
    .scan_en          (scan_en),
    .phase            (phase_x[11:2]),
    .read_valid       (stage_valid[21]),
    .data_valid       (stage_valid[22]),
    .rotation         (rotation_x),
    .stopped          (stopped),
    .table_enable     (table_enable[2]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data[2])
  );

  cpr_rotation u_rotation_y (
    .clk              (clk),
    .scan_en          (scan_en),
    .phase            (phase_y[11:2]),
    .read_valid       (stage_valid[21]),
    .data_valid       (stage_valid[22]),
    .rotation         (rotation_y),
    .stopped          (stopped),
    .table_enable     (table_enable[3]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data[3])
  );

  assign rotation = {rotation_y, rotation_x};

  // MATRIX UPDATE, EDGES 29 TO 35
  cpr_tap_update u_tap_update (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .symbol_valid (stage_valid[0]),
    .symbol_xi    (symbol_xi),
    .symbol_xq    (symbol_xq),
    .symbol_yi    (symbol_yi),
    .symbol_yq    (symbol_yq),
    .rotation     (rotation),
    .error_valid  (stage_valid[28]),
    .error_in     (lane_error),
    .update_valid (stage_valid[33]),
    .adapt        (adapt),
    .step         (step),
    .tap_write    (tap_write),
    .tap_select   (tap_select),
    .tap_value    (tap_value),
    .taps         (taps)
  );

  // FEC OUTPUT REGISTER, EDGE 32
  // Each slice loads only with its partition's valid, so the soft values hold through bubbles and resets.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fec
    lane_fec_t held;

    cpr_clock_gate u_fec_gate (
      .clk       (clk),
      .reset     (core_reset),
      .enable    (lane_fec_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (fec_clock[lane])
    );

    // The gate opens during a core reset, so the slice is told to hold then.
    always_ff @(posedge fec_clock[lane])
      if (!core_reset)
        held <= lane_fec[lane];

    assign fec_xi[lane*8*LANE_POSITIONS +: 8*LANE_POSITIONS] = held.xi;
    assign fec_xq[lane*8*LANE_POSITIONS +: 8*LANE_POSITIONS] = held.xq;
    assign fec_yi[lane*8*LANE_POSITIONS +: 8*LANE_POSITIONS] = held.yi;
    assign fec_yq[lane*8*LANE_POSITIONS +: 8*LANE_POSITIONS] = held.yq;
    assign fec_xbits[lane*2*LANE_POSITIONS +: 2*LANE_POSITIONS] = held.xbits;
    assign fec_ybits[lane*2*LANE_POSITIONS +: 2*LANE_POSITIONS] = held.ybits;
  end

  always_ff @(posedge clk)
    if (core_reset)
      fec_valid <= 1'b0;
    else
      fec_valid <= lane_fec_valid[0];

  // SCAN
  assign scan_out[TOP_SCAN-1:0] = '0;

endmodule
