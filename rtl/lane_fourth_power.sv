// Fourth power of one matrix output by two complex squarings.
module lane_fourth_power (
  input  logic               clk_square,      // gated, edge 4
  input  logic               clk_power,       // gated, edge 5
  input  logic signed [7:0]  zi,
  input  logic signed [7:0]  zq,
  output logic signed [11:0] fi,
  output logic signed [11:0] fq
);

  // EDGE 4: FIRST SQUARING
  // The matrix clamps z to [-127, 127], so 16 bits hold 2 * zi * zq.
  logic signed [15:0] square_re;
  logic signed [15:0] square_im;
  logic signed [9:0]  u;
  logic signed [9:0]  v;

  assign square_re = zi * zi - zq * zq;
  assign square_im = 16'sd2 * zi * zq;

  always_ff @(posedge clk_square) begin
    u <= 10'(square_re >>> 6);
    v <= 10'(square_im >>> 6);
  end

  // EDGE 5: SECOND SQUARING
  logic signed [19:0] power_re;
  logic signed [19:0] power_im;

  assign power_re = u * u - v * v;
  assign power_im = 20'sd2 * u * v;

  always_ff @(posedge clk_power) begin
    fi <= 12'(power_re >>> 8);
    fq <= 12'(power_im >>> 8);
  end

endmodule
