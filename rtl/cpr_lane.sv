// Lane partition of the carrier phase recovery for its symbol positions.
module cpr_lane
  import spantik_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_in,          // synchronous, active high
  input  logic                         scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]  scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]  scan_out,
  input  logic                         sym_valid_in,
  input  logic [7*LANE_POSITIONS-1:0]  sym_xi_in,
  input  logic [7*LANE_POSITIONS-1:0]  sym_xq_in,
  input  logic [7*LANE_POSITIONS-1:0]  sym_yi_in,
  input  logic [7*LANE_POSITIONS-1:0]  sym_yq_in,
  input  logic [95:0]                  tap_in,          // {hyy_q, hyy_i, hyx_q, hyx_i, hxy_q, hxy_i, hxx_q, hxx_i}
  input  logic [47:0]                  rot_in,          // {ry_s, ry_c, rx_s, rx_c}
  input  logic [6:0]                   level_in,
  output logic [55:0]                  psum_out,        // {y_q, y_i, x_q, x_i}
  output logic [36*LANE_POSITIONS-1:0] err_out,         // {eyq, eyi, exq, exi} per position
  input  logic [3:0]                   quad_in,         // {y, x}
  output logic [3:0]                   quad_out,        // {y, x}
  output logic                         fec_valid_out,
  output logic [8*LANE_POSITIONS-1:0]  fec_xi_out,
  output logic [8*LANE_POSITIONS-1:0]  fec_xq_out,
  output logic [8*LANE_POSITIONS-1:0]  fec_yi_out,
  output logic [8*LANE_POSITIONS-1:0]  fec_yq_out,
  output logic [2*LANE_POSITIONS-1:0]  fec_xbits_out,
  output logic [2*LANE_POSITIONS-1:0]  fec_ybits_out
);

  localparam int P = LANE_POSITIONS;
  localparam int DELAY_LINE_CYCLES = 19;              // written at edge 4, read at edge 23

  // Quadrant 0 to 3 from the signs of I and Q
  function automatic logic [1:0] quadrant(input logic negative_i, input logic negative_q);
    return {negative_q, negative_i ^ negative_q};
  endfunction

  // SCAN
  // The chains are stitched by the layout flow.
  assign scan_out = '0;

  // RESET AND VALID BITS
  logic        reset;
  logic [31:1] valid;                                 // valid[n] is registered at edge n

  always_ff @(posedge clk) begin
    reset <= rst_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[30:1], sym_valid_in};
    end
  end

  assign fec_valid_out = valid[31];

  // CLOCK GATES
  // The gate of edge n opens on the valid bit of edge n - 1. Edges 7 to 23 hold
  // no lane registers, so the gates cover edges 1 to 6 and 24 to 31 only.
  logic [6:1]   enable_front;
  logic [31:24] enable_back;
  logic [6:1]   clk_front;
  logic [31:24] clk_back;

  assign enable_front = {valid[5:1], sym_valid_in};
  assign enable_back = valid[30:23];

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate_front
    cpr_clock_gate u_gate (
      .clk       (clk),
      .reset     (reset),
      .enable    (enable_front[stage]),
      .scan_en   (scan_en),
      .gated_clk (clk_front[stage])
    );
  end

  for (genvar stage = 24; stage <= 31; stage++) begin : g_gate_back
    cpr_clock_gate u_gate (
      .clk       (clk),
      .reset     (reset),
      .enable    (enable_back[stage]),
      .scan_en   (scan_en),
      .gated_clk (clk_back[stage])
    );
  end

  // TAPS AND DECISION LEVEL
  // Loaded every cycle with no reset, because the top holds both at their reset
  // values for the whole of the reset.
  logic [95:0] taps;
  logic [6:0]  level;

  always_ff @(posedge clk) begin
    taps <= tap_in;
    level <= level_in;
  end

  // EDGE 1: SYMBOLS IN
  logic [7*P-1:0] sym_xi;
  logic [7*P-1:0] sym_xq;
  logic [7*P-1:0] sym_yi;
  logic [7*P-1:0] sym_yq;

  always_ff @(posedge clk_front[1]) begin
    sym_xi <= sym_xi_in;
    sym_xq <= sym_xq_in;
    sym_yi <= sym_yi_in;
    sym_yq <= sym_yq_in;
  end

  // EDGES 2 TO 5: MATRIX AND FOURTH POWER
  logic [32*P-1:0]    matrix_z;                       // {zyq, zyi, zxq, zxi} per position
  logic signed [11:0] power_xi [P];
  logic signed [11:0] power_xq [P];
  logic signed [11:0] power_yi [P];
  logic signed [11:0] power_yq [P];

  for (genvar k = 0; k < P; k++) begin : g_front
    lane_matrix u_matrix (
      .clk_product (clk_front[2]),
      .clk_output  (clk_front[3]),
      .taps        (taps),
      .exi         (sym_xi[7*k +: 7]),
      .exq         (sym_xq[7*k +: 7]),
      .eyi         (sym_yi[7*k +: 7]),
      .eyq         (sym_yq[7*k +: 7]),
      .zxi         (matrix_z[32*k +: 8]),
      .zxq         (matrix_z[32*k+8 +: 8]),
      .zyi         (matrix_z[32*k+16 +: 8]),
      .zyq         (matrix_z[32*k+24 +: 8])
    );

    lane_fourth_power u_power_x (
      .clk_square (clk_front[4]),
      .clk_power  (clk_front[5]),
      .zi         (matrix_z[32*k +: 8]),
      .zq         (matrix_z[32*k+8 +: 8]),
      .fi         (power_xi[k]),
      .fq         (power_xq[k])
    );

    lane_fourth_power u_power_y (
      .clk_square (clk_front[4]),
      .clk_power  (clk_front[5]),
      .zi         (matrix_z[32*k+16 +: 8]),
      .zq         (matrix_z[32*k+24 +: 8]),
      .fi         (power_yi[k]),
      .fq         (power_yq[k])
    );
  end

  // EDGE 6: PARTIAL SUMS
  logic signed [13:0] sum_xi;
  logic signed [13:0] sum_xq;
  logic signed [13:0] sum_yi;
  logic signed [13:0] sum_yq;

  always_comb begin
    sum_xi = '0;
    sum_xq = '0;
    sum_yi = '0;
    sum_yq = '0;
    for (int k = 0; k < P; k++) begin
      sum_xi = sum_xi + 14'(power_xi[k]);
      sum_xq = sum_xq + 14'(power_xq[k]);
      sum_yi = sum_yi + 14'(power_yi[k]);
      sum_yq = sum_yq + 14'(power_yq[k]);
    end
  end

  always_ff @(posedge clk_front[6]) begin
    psum_out <= {sum_yq, sum_yi, sum_xq, sum_xi};
  end

  // DELAY LINE
  logic [32*P-1:0] delay_line_out;

  cpr_delay_ram #(
    .WIDTH (32 * P),
    .DELAY (DELAY_LINE_CYCLES)
  ) u_delay_line (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_data (matrix_z),
    .read_data  (delay_line_out)
  );

  // EDGE 24: ROTATION FACTOR AND DELAYED Z
  logic [47:0]     rotation;
  logic [32*P-1:0] delayed_z;

  always_ff @(posedge clk_back[24]) begin
    rotation <= rot_in;
    delayed_z <= delay_line_out;
  end

  // EDGES 25 TO 27: DEROTATION AND DECISION
  logic [32*P-1:0] soft_26;                           // {yq, yi, xq, xi}, 8P bits each
  logic [36*P-1:0] error_27;                          // {eyq, eyi, exq, exi} per position

  for (genvar k = 0; k < P; k++) begin : g_back
    lane_derotate u_derotate_x (
      .clk_product  (clk_back[25]),
      .clk_soft     (clk_back[26]),
      .clk_decision (clk_back[27]),
      .zi           (delayed_z[32*k +: 8]),
      .zq           (delayed_z[32*k+8 +: 8]),
      .rc           (rotation[11:0]),
      .rs           (rotation[23:12]),
      .level        (level),
      .yi           (soft_26[8*k +: 8]),
      .yq           (soft_26[8*P+8*k +: 8]),
      .ei           (error_27[36*k +: 9]),
      .eq           (error_27[36*k+9 +: 9])
    );

    lane_derotate u_derotate_y (
      .clk_product  (clk_back[25]),
      .clk_soft     (clk_back[26]),
      .clk_decision (clk_back[27]),
      .zi           (delayed_z[32*k+16 +: 8]),
      .zq           (delayed_z[32*k+24 +: 8]),
      .rc           (rotation[35:24]),
      .rs           (rotation[47:36]),
      .level        (level),
      .yi           (soft_26[16*P+8*k +: 8]),
      .yq           (soft_26[24*P+8*k +: 8]),
      .ei           (error_27[36*k+18 +: 9]),
      .eq           (error_27[36*k+27 +: 9])
    );
  end

  // SOFT-VALUE DELAY
  logic [32*P-1:0] soft_27;
  logic [32*P-1:0] soft_28;
  logic [32*P-1:0] soft_29;
  logic [32*P-1:0] soft_30;

  always_ff @(posedge clk_back[27]) begin
    soft_27 <= soft_26;
  end

  // QUADRANTS
  // A quadrant is the two sign bits of its soft values, so it travels in the
  // soft-value delay instead of registers of its own.
  logic [3:0]      last_quadrant_27;                  // {y, x} of the last position
  logic [4*P-1:0]  quadrant_29;                       // {y, x} per position

  assign last_quadrant_27[1:0] = quadrant(soft_27[8*P-1], soft_27[16*P-1]);
  assign last_quadrant_27[3:2] = quadrant(soft_27[24*P-1], soft_27[32*P-1]);

  for (genvar k = 0; k < P; k++) begin : g_quadrant
    assign quadrant_29[4*k +: 2] = quadrant(soft_29[8*k+7], soft_29[8*P+8*k+7]);
    assign quadrant_29[4*k+2 +: 2] = quadrant(soft_29[16*P+8*k+7], soft_29[24*P+8*k+7]);
  end

  // EDGE 28: ERROR AND QUADRANT OUT
  always_ff @(posedge clk_back[28]) begin
    err_out <= error_27;
    quad_out <= last_quadrant_27;
    soft_28 <= soft_27;
  end

  // EDGE 29: PREVIOUS QUADRANT IN
  logic [3:0] previous_29;

  always_ff @(posedge clk_back[29]) begin
    previous_29 <= quad_in;
    soft_29 <= soft_28;
  end

  // EDGE 30: DECODED BITS
  // Position 0 follows the previous partition's last position, position k the
  // position k - 1 of the same cycle.
  logic [4*P-1:0] bits_30;                            // {ybits, xbits}, 2P bits each

  for (genvar k = 0; k < P; k++) begin : g_decode
    logic [3:0] predecessor;

    if (k == 0) begin : g_first
      assign predecessor = previous_29;
    end else begin : g_next
      assign predecessor = quadrant_29[4*(k-1) +: 4];
    end

    lane_decode u_decode_x (
      .clk_bits (clk_back[30]),
      .quadrant (quadrant_29[4*k +: 2]),
      .previous (predecessor[1:0]),
      .bits     (bits_30[2*k +: 2])
    );

    lane_decode u_decode_y (
      .clk_bits (clk_back[30]),
      .quadrant (quadrant_29[4*k+2 +: 2]),
      .previous (predecessor[3:2]),
      .bits     (bits_30[2*P+2*k +: 2])
    );
  end

  always_ff @(posedge clk_back[30]) begin
    soft_30 <= soft_29;
  end

  // EDGE 31: FEC OUTPUTS
  always_ff @(posedge clk_back[31]) begin
    fec_xi_out <= soft_30[0 +: 8*P];
    fec_xq_out <= soft_30[8*P +: 8*P];
    fec_yi_out <= soft_30[16*P +: 8*P];
    fec_yq_out <= soft_30[24*P +: 8*P];
    fec_xbits_out <= bits_30[0 +: 2*P];
    fec_ybits_out <= bits_30[2*P +: 2*P];
  end

endmodule
