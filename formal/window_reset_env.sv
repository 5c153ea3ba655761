// Proof environment of top mutant 111: the X window, arctangent and phase track beside copies that hold the mutant.
module window_reset_env
  import spantik_pkg::*;
#(
  parameter bit DESIGN_RESET = 1'b1,             // core_reset from the reset control, else any pattern of clk cycles
  parameter bit TAKEN_CHECKS = 1'b1,
  parameter bit REGISTER_CHECKS = 1'b1
) (
  (* gclk *)
  input logic                  clk,              // one step is one clk cycle
  input logic                  rst_n,
  input logic                  axi_rst_n,
  input logic                  slave_quiet,
  input logic                  acknowledge,
  input logic                  any_reset_next,
  input logic                  eq_valid,
  input logic                  run,
  input logic [LANES*56-1:0]   partial_sum,
  input logic                  scan_en,
  input logic                  stopped,
  input logic                  table_enable,
  input logic                  table_write,
  input logic [7:0]            table_address,
  input logic [31:0]           table_write_data,
  input logic [31:0]           table_data        // read data of both X tables
);

  // AXI CLOCK
  // axi_clk rises with every other rising edge of clk, in either phase, and
  // only the registers on it wait for its edges.
  logic axi_clk;

  always_ff @(posedge clk)
    axi_clk <= ~axi_clk;

  // RESETS
  // Both reset inputs are free in every cycle, with no minimum length, and so
  // are the slave's quiet flag and the acknowledge that let a core reset in.
  logic             design_reset;
  logic             any_reset;
  logic             core_reset;
  logic             axi_reset;
  logic             core_open;
  logic [LANES-1:0] lane_reset;

  cpr_reset_control u_reset_control (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .slave_quiet (slave_quiet),
    .acknowledge (acknowledge),
    .axi_reset   (axi_reset),
    .core_open   (core_open),
    .core_reset  (design_reset),
    .lane_reset  (lane_reset)
  );

  always_ff @(posedge clk)
    any_reset <= any_reset_next;

  assign core_reset = DESIGN_RESET ? design_reset : any_reset;

  // STAGE VALIDS
  // As in the top, with eq_valid and run free in every cycle. The partial
  // sums, scan enable and table controls are free as well.
  logic        taken;
  logic [33:0] stage_valid;

  assign taken = eq_valid & run & ~core_reset;

  always_ff @(posedge clk)
    if (core_reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[32:0], taken};

  // ORIGINAL
  logic signed [19:0] window [4];
  logic [9:0]         estimate;
  logic [11:0]        phase_x;
  logic [31:0]        table_read_data;

  cpr_window u_window (
    .clk            (clk),
    .reset          (core_reset),
    .sum_valid      (stage_valid[7]),
    .partial_sum_in (partial_sum),
    .window         (window)
  );

  cpr_arctangent u_arctangent_x (
    .clk              (clk),
    .scan_en          (scan_en),
    .window_real      (window[0]),
    .window_imag      (window[1]),
    .read_valid       (stage_valid[17]),
    .data_valid       (stage_valid[18]),
    .estimate         (estimate),
    .stopped          (stopped),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data)
  );

  cpr_phase_track u_phase_track_x (
    .clk            (clk),
    .reset          (core_reset),
    .estimate_valid (stage_valid[20]),
    .estimate       (estimate),
    .phase          (phase_x)
  );

  // MUTANT
  logic signed [19:0] window_mutant [4];
  logic [9:0]         estimate_mutant;
  logic [11:0]        phase_x_mutant;
  logic [31:0]        table_read_data_mutant;

  cpr_window_mutant u_window_mutant (
    .clk            (clk),
    .reset          (core_reset),
    .sum_valid      (stage_valid[7]),
    .partial_sum_in (partial_sum),
    .window         (window_mutant)
  );

  cpr_arctangent u_arctangent_x_mutant (
    .clk              (clk),
    .scan_en          (scan_en),
    .window_real      (window_mutant[0]),
    .window_imag      (window_mutant[1]),
    .read_valid       (stage_valid[17]),
    .data_valid       (stage_valid[18]),
    .estimate         (estimate_mutant),
    .stopped          (stopped),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data_mutant)
  );

  cpr_phase_track u_phase_track_x_mutant (
    .clk            (clk),
    .reset          (core_reset),
    .estimate_valid (stage_valid[20]),
    .estimate       (estimate_mutant),
    .phase          (phase_x_mutant)
  );

  // DIFFERENCES
  logic         others_differ;                   // window registers that the mutant register never reaches
  logic [2:0]   delayed_differs;                 // sum_delayed[0][0] to sum_delayed[0][2]
  logic         head_differs;                    // window_head[0]
  logic [20:11] stage_differs;                   // bit n: the registers loaded at edge n differ
  logic [13:0]  aged_differs;                    // delayed sums, head, then stages 11 to 20

  always_comb begin
    others_differ = 1'b0;
    stage_differs[11] = 1'b0;
    for (int part = 0; part < 4; part++) begin
      for (int lane = 0; lane < LANES; lane++)
        others_differ |= u_window.partial[lane][part] != u_window_mutant.partial[lane][part];
      others_differ |= u_window.sum[part] != u_window_mutant.sum[part];
      if (part > 0) begin
        for (int delay = 0; delay < 3; delay++)
          others_differ |= u_window.sum_delayed[part][delay] != u_window_mutant.sum_delayed[part][delay];
        others_differ |= u_window.window_head[part] != u_window_mutant.window_head[part];
        others_differ |= window[part] != window_mutant[part];
      end
      stage_differs[11] |= window[part] != window_mutant[part];
    end
    for (int delay = 0; delay < 3; delay++)
      delayed_differs[delay] = u_window.sum_delayed[0][delay] != u_window_mutant.sum_delayed[0][delay];
    head_differs = u_window.window_head[0] != u_window_mutant.window_head[0];
  end

  always_comb begin
    stage_differs[12] = u_arctangent_x.fold_octant != u_arctangent_x_mutant.fold_octant
                      | u_arctangent_x.fold_large != u_arctangent_x_mutant.fold_large
                      | u_arctangent_x.fold_small != u_arctangent_x_mutant.fold_small;
    for (int stage = 0; stage < 5; stage++)
      stage_differs[13+stage] = u_arctangent_x.remainder[stage] != u_arctangent_x_mutant.remainder[stage]
                              | u_arctangent_x.divisor[stage] != u_arctangent_x_mutant.divisor[stage]
                              | u_arctangent_x.nonzero[stage] != u_arctangent_x_mutant.nonzero[stage]
                              | u_arctangent_x.divide_octant[stage] != u_arctangent_x_mutant.divide_octant[stage];
    stage_differs[14] |= u_arctangent_x.g_divide[0].quotient != u_arctangent_x_mutant.g_divide[0].quotient;
    stage_differs[15] |= u_arctangent_x.g_divide[1].quotient != u_arctangent_x_mutant.g_divide[1].quotient;
    stage_differs[16] |= u_arctangent_x.g_divide[2].quotient != u_arctangent_x_mutant.g_divide[2].quotient;
    stage_differs[17] |= u_arctangent_x.g_divide[3].quotient != u_arctangent_x_mutant.g_divide[3].quotient;
    stage_differs[18] = u_arctangent_x.read_octant != u_arctangent_x_mutant.read_octant;
    stage_differs[19] = u_arctangent_x.data_octant != u_arctangent_x_mutant.data_octant
                      | u_arctangent_x.angle != u_arctangent_x_mutant.angle;
    stage_differs[20] = estimate != estimate_mutant;
  end

  assign aged_differs = {stage_differs, head_differs, delayed_differs};

  // START
  // Both copies power up in the same state, which may be any state.
  logic first_step = 1'b1;

  always_ff @(posedge clk)
    first_step <= 1'b0;

  always @*
    if (first_step) begin
      assume (!others_differ && delayed_differs == '0 && !head_differs && !stage_differs[11]);
      if (TAKEN_CHECKS)
        assume (stage_differs[20:12] == '0 && phase_x == phase_x_mutant);
    end

  // STARTUP
  // The register checks wait eight clk cycles. The reset pipeline can power up
  // holding a core reset of one clk edge, up to the third edge, and the
  // differences it makes leave the window within five edges.
  localparam int STARTUP_CYCLES = 8;

  logic [3:0] startup_cycles = 4'd0;
  logic       settled;

  always_ff @(posedge clk)
    if (!settled)
      startup_cycles <= startup_cycles + 4'd1;

  assign settled = startup_cycles >= 4'(STARTUP_CYCLES);

  // RESET HISTORY
  logic [3:0] reset_edges = '0;                  // core_reset at the last four clk edges, the latest in bit 0
  logic [2:0] reset_starts;                      // the first edge of a core reset

  always_ff @(posedge clk)
    reset_edges <= {reset_edges[2:0], core_reset};

  assign reset_starts = reset_edges[2:0] & ~reset_edges[3:1];

  // NO TAKEN CYCLE SEES THE MUTANT
  // Both X tables are given the same read data. That holds for two tables
  // with the same contents at power-up for as long as both see the same
  // accesses, which same_table_access checks, since the select, write enable
  // and write data are shared.
  for (genvar stage = 11; stage <= 20; stage++) begin : g_stage
    always @*
      if (TAKEN_CHECKS)
        only_untaken_differ: assert (!stage_differs[stage] || !stage_valid[stage]);
  end

  always @*
    if (TAKEN_CHECKS) begin
      same_angle: assert (u_arctangent_x.angle == u_arctangent_x_mutant.angle);
      same_table_access: assert (!u_arctangent_x.u_table.select
                                 || u_arctangent_x.u_table.addr_in == u_arctangent_x_mutant.u_table.addr_in);
      same_phase: assert (phase_x == phase_x_mutant);
    end

  // DIFFERENCE AGES
  // These make the proof inductive. A wrong value is made only at a reset
  // edge, which clears the stage valids, and k edges later it has gone no
  // further than bit k, so no cycle has been taken for k edges.
  for (genvar age = 0; age < 14; age++) begin : g_age
    always @*
      if (TAKEN_CHECKS)
        untaken_since_reset: assert (!aged_differs[age] || stage_valid[20:age] == '0);
  end

  // WINDOW FACTS
  logic sums_zero;

  assign sums_zero = {u_window.sum[0], u_window.sum[1], u_window.sum[2], u_window.sum[3]} == '0;

  always @* begin
    others_equal: assert (!others_differ);
    sums_cleared: assert (!reset_edges[0] || sums_zero);
  end

  // REGISTERS EQUAL AGAIN AFTER A RESET
  // A core reset from the reset control lasts at least two clk edges. The
  // delayed sums are then equal again from its second edge, the head from
  // the third and the window from the fourth.
  always @*
    if (DESIGN_RESET && REGISTER_CHECKS && settled) begin
      reset_two_edges: assert (!reset_starts[1] || reset_edges[0]);
      reset_held: assert (!reset_starts[0] || core_reset);
    end

  always @*
    if (REGISTER_CHECKS && settled) begin
      delayed_after_first_edge: assert (delayed_differs[2:1] == '0 && (!delayed_differs[0] || reset_starts[0]));
      head_after_second_edge: assert (!head_differs || reset_starts[1]);
      window_after_third_edge: assert (!stage_differs[11] || reset_starts[2]);
    end

  // REACH
  // The proof means something only if the mutant register takes a wrong
  // value in a reset that begins after startup, and a wrong value reaches
  // the window and the estimate with taken cycles close behind.
  logic difference_seen = 1'b0;

  always_ff @(posedge clk)
    if (stage_differs[11])
      difference_seen <= 1'b1;

  always @* begin
    if (settled) begin
      mutant_register_loaded: cover (delayed_differs[0]);
      window_differs_in_reset: cover (stage_differs[11] && core_reset);
    end
    estimate_differs: cover (stage_differs[20]);
    taken_after_difference: cover (difference_seen && stage_valid[11]);
  end

endmodule

// Table memory without contents: every read returns the environment's table data.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  assign rd_out = window_reset_env.table_data;

endmodule
