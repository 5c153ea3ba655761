// Two-stage 2x2 complex polarization matrix for one symbol position.
module lane_matrix (
  input  logic               clk_product,     // gated, edge 2
  input  logic               clk_output,      // gated, edge 3
  input  logic [95:0]        taps,            // {hyy_q, hyy_i, hyx_q, hyx_i, hxy_q, hxy_i, hxx_q, hxx_i}
  input  logic signed [6:0]  exi,
  input  logic signed [6:0]  exq,
  input  logic signed [6:0]  eyi,
  input  logic signed [6:0]  eyq,
  output logic signed [7:0]  zxi,
  output logic signed [7:0]  zxq,
  output logic signed [7:0]  zyi,
  output logic signed [7:0]  zyq
);

  function automatic logic signed [7:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'sd127;
    end
    if (value < -12'sd127) begin
      return -8'sd127;
    end
    return 8'(value);
  endfunction

  // TAP FIELDS
  logic signed [11:0] hxx_i;
  logic signed [11:0] hxx_q;
  logic signed [11:0] hxy_i;
  logic signed [11:0] hxy_q;
  logic signed [11:0] hyx_i;
  logic signed [11:0] hyx_q;
  logic signed [11:0] hyy_i;
  logic signed [11:0] hyy_q;

  assign hxx_i = taps[11:0];
  assign hxx_q = taps[23:12];
  assign hxy_i = taps[35:24];
  assign hxy_q = taps[47:36];
  assign hyx_i = taps[59:48];
  assign hyx_q = taps[71:60];
  assign hyy_i = taps[83:72];
  assign hyy_q = taps[95:84];

  // EDGE 2: COMPLEX PRODUCTS
  // Each product is held in 20 bits, one more than the usual range needs, so
  // that a tap of -2048 on an input of -64 in both terms stays exact.
  logic signed [19:0] xx_re;
  logic signed [19:0] xx_im;
  logic signed [19:0] xy_re;
  logic signed [19:0] xy_im;
  logic signed [19:0] yx_re;
  logic signed [19:0] yx_im;
  logic signed [19:0] yy_re;
  logic signed [19:0] yy_im;

  always_ff @(posedge clk_product) begin
    xx_re <= hxx_i * exi - hxx_q * exq;
    xx_im <= hxx_i * exq + hxx_q * exi;
    xy_re <= hxy_i * eyi - hxy_q * eyq;
    xy_im <= hxy_i * eyq + hxy_q * eyi;
    yx_re <= hyx_i * exi - hyx_q * exq;
    yx_im <= hyx_i * exq + hyx_q * exi;
    yy_re <= hyy_i * eyi - hyy_q * eyq;
    yy_im <= hyy_i * eyq + hyy_q * eyi;
  end

  // EDGE 3: SUM, ROUND AND SATURATE
  logic signed [20:0] ax_re;
  logic signed [20:0] ax_im;
  logic signed [20:0] ay_re;
  logic signed [20:0] ay_im;

  assign ax_re = xx_re + xy_re + 21'sd256;
  assign ax_im = xx_im + xy_im + 21'sd256;
  assign ay_re = yx_re + yy_re + 21'sd256;
  assign ay_im = yx_im + yy_im + 21'sd256;

  always_ff @(posedge clk_output) begin
    zxi <= saturate(12'(ax_re >>> 9));
    zxq <= saturate(12'(ax_im >>> 9));
    zyi <= saturate(12'(ay_re >>> 9));
    zyq <= saturate(12'(ay_im >>> 9));
  end

endmodule
