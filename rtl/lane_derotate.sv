// Derotation, decision and error of one polarization at one position.
module lane_derotate (
  input  logic               clk_product,     // gated, edge 25
  input  logic               clk_soft,        // gated, edge 26
  input  logic               clk_decision,    // gated, edge 27
  input  logic signed [7:0]  zi,
  input  logic signed [7:0]  zq,
  input  logic signed [11:0] rc,
  input  logic signed [11:0] rs,
  input  logic [6:0]         level,           // decision level L
  output logic signed [7:0]  yi,
  output logic signed [7:0]  yq,
  output logic signed [8:0]  ei,
  output logic signed [8:0]  eq
);

  function automatic logic signed [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end
    if (value < -10'sd127) begin
      return -8'sd127;
    end
    return 8'(value);
  endfunction

  // EDGE 25: PRODUCTS
  // The rounding constant goes into the product sum and only the ten bits above
  // the rounding point are registered, which leaves the saturation for edge 26.
  logic signed [20:0] product_i;
  logic signed [20:0] product_q;
  logic signed [9:0]  rounded_i;
  logic signed [9:0]  rounded_q;

  assign product_i = zi * rc + zq * rs + 21'sd1024;
  assign product_q = zq * rc - zi * rs + 21'sd1024;

  always_ff @(posedge clk_product) begin
    rounded_i <= 10'(product_i >>> 11);
    rounded_q <= 10'(product_q >>> 11);
  end

  // EDGE 26: SOFT VALUES
  always_ff @(posedge clk_soft) begin
    yi <= saturate(rounded_i);
    yq <= saturate(rounded_q);
  end

  // EDGE 27: DECISION AND ERROR
  logic signed [8:0] level_value;
  logic signed [8:0] decision_i;
  logic signed [8:0] decision_q;

  assign level_value = {2'b00, level};
  assign decision_i = yi[7] ? -level_value : level_value;
  assign decision_q = yq[7] ? -level_value : level_value;

  always_ff @(posedge clk_decision) begin
    ei <= decision_i - yi;
    eq <= decision_q - yq;
  end

endmodule
