// Decision-directed update of the polarization matrix taps.
module cpr_tap_update
  import spantik_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      symbol_valid,      // the input register holds a taken cycle
  input  logic [7*POSITIONS-1:0]    symbol_xi,         // input register, edge 0
  input  logic [7*POSITIONS-1:0]    symbol_xq,
  input  logic [7*POSITIONS-1:0]    symbol_yi,
  input  logic [7*POSITIONS-1:0]    symbol_yq,
  input  logic [47:0]               rotation,          // {ry_s, ry_c, rx_s, rx_c}, edge 23
  input  logic                      error_valid,       // the errors sent at edge 28 belong to a taken cycle
  input  logic [36*POSITIONS-1:0]   error_in,          // err_out of every partition, partition 0 lowest
  input  logic                      update_valid,      // the increments registered at edge 33 belong to a taken cycle

  input  logic                      adapt,
  input  logic [3:0]                step,
  input  logic                      tap_write,         // only while stopped
  input  logic [1:0]                tap_select,        // XX, XY, YX, YY
  input  logic [23:0]               tap_value,         // {imaginary, real}
  output logic [95:0]               taps               // tap_in of every partition, edge 35
);

  localparam int INDEX_BITS = (POSITIONS > 4) ? 3 : 2;
  localparam logic signed [23:0] UNIT_TAP = 24'sh400000;

  typedef struct packed {
    logic signed [6:0] xi;
    logic signed [6:0] xq;
    logic signed [6:0] yi;
    logic signed [6:0] yq;
  } symbol_t;

  typedef struct packed {
    logic signed [8:0] yq;
    logic signed [8:0] yi;
    logic signed [8:0] xq;
    logic signed [8:0] xi;
  } error_t;

  logic [INDEX_BITS-1:0]     subsample;
  symbol_t                   selected_symbol;
  symbol_t                   symbol_line [1:31];
  logic [INDEX_BITS-1:0]     index_line [1:29];
  logic [47:0]               rotation_line [24:29];

  logic                      error_clock;
  logic [36*POSITIONS-1:0]   errors;
  error_t                    error;
  logic signed [11:0]        rotation_cosine [2];
  logic signed [11:0]        rotation_sine [2];
  logic signed [8:0]         error_real [2];
  logic signed [8:0]         error_imag [2];

  logic signed [20:0]        real_cosine [2];
  logic signed [20:0]        imag_sine [2];
  logic signed [20:0]        imag_cosine [2];
  logic signed [20:0]        real_sine [2];
  logic signed [9:0]         back_real [2];
  logic signed [9:0]         back_imag [2];

  logic signed [6:0]         input_real [2];
  logic signed [6:0]         input_imag [2];
  logic signed [16:0]        real_by_real [4];
  logic signed [16:0]        imag_by_imag [4];
  logic signed [16:0]        imag_by_real [4];
  logic signed [16:0]        real_by_imag [4];
  logic signed [17:0]        correlation [8];
  logic signed [25:0]        increment [8];

  logic                      accumulate;
  logic                      accumulator_clock;
  logic signed [23:0]        accumulator [8];

  // SUBSAMPLED SYMBOL
  // One position per taken cycle in turn, and its equalizer inputs wait for its error.
  always_comb begin
    selected_symbol.xi = symbol_xi[7*subsample +: 7];
    selected_symbol.xq = symbol_xq[7*subsample +: 7];
    selected_symbol.yi = symbol_yi[7*subsample +: 7];
    selected_symbol.yq = symbol_yq[7*subsample +: 7];
  end

  always_ff @(posedge clk)
    if (reset)
      subsample <= '0;
    else if (symbol_valid)
      subsample <= (subsample == INDEX_BITS'(POSITIONS - 1)) ? '0 : subsample + 1'b1;

  always_ff @(posedge clk) begin
    symbol_line[1] <= selected_symbol;
    index_line[1]  <= subsample;
    for (int stage = 2; stage <= 31; stage++)
      symbol_line[stage] <= symbol_line[stage-1];
    for (int stage = 2; stage <= 29; stage++)
      index_line[stage] <= index_line[stage-1];
  end

  // Rotation factor delay
  always_ff @(posedge clk) begin
    rotation_line[24] <= rotation;
    for (int stage = 25; stage <= 29; stage++)
      rotation_line[stage] <= rotation_line[stage-1];
  end

  // ERRORS IN, EDGE 29
  cpr_clock_gate u_error_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (error_valid),
    .scan_en   (scan_en),
    .gated_clk (error_clock)
  );

  always_ff @(posedge error_clock)
    errors <= error_in;

  // ERROR TIMES ROTATION FACTOR, EDGE 30
  assign error = errors[36*index_line[29] +: 36];

  always_comb begin
    error_real[0]      = error.xi;
    error_imag[0]      = error.xq;
    error_real[1]      = error.yi;
    error_imag[1]      = error.yq;
    rotation_cosine[0] = rotation_line[29][11:0];
    rotation_sine[0]   = rotation_line[29][23:12];
    rotation_cosine[1] = rotation_line[29][35:24];
    rotation_sine[1]   = rotation_line[29][47:36];
  end

  always_ff @(posedge clk)
    for (int polarization = 0; polarization < 2; polarization++) begin
      real_cosine[polarization] <= error_real[polarization] * rotation_cosine[polarization];
      imag_sine[polarization]   <= error_imag[polarization] * rotation_sine[polarization];
      imag_cosine[polarization] <= error_imag[polarization] * rotation_cosine[polarization];
      real_sine[polarization]   <= error_real[polarization] * rotation_sine[polarization];
    end

  // ROTATED ERROR, EDGE 31
  // Both sums stay within 21 bits because each error part is at most 254 and each factor at most 2047.
  always_ff @(posedge clk)
    for (int polarization = 0; polarization < 2; polarization++) begin
      back_real[polarization] <= 10'((real_cosine[polarization] - imag_sine[polarization]) >>> 11);
      back_imag[polarization] <= 10'((imag_cosine[polarization] + real_sine[polarization]) >>> 11);
    end

  // CORRELATION PRODUCTS, EDGE 32
  // Tap k = 2p + q correlates output polarization p with input polarization q.
  always_comb begin
    input_real[0] = symbol_line[31].xi;
    input_imag[0] = symbol_line[31].xq;
    input_real[1] = symbol_line[31].yi;
    input_imag[1] = symbol_line[31].yq;
  end

  always_ff @(posedge clk)
    for (int tap = 0; tap < 4; tap++) begin
      real_by_real[tap] <= back_real[tap/2] * input_real[tap%2];
      imag_by_imag[tap] <= back_imag[tap/2] * input_imag[tap%2];
      imag_by_real[tap] <= back_imag[tap/2] * input_real[tap%2];
      real_by_imag[tap] <= back_real[tap/2] * input_imag[tap%2];
    end

  // CORRELATION AND STEP SIZE, EDGE 33
  always_comb
    for (int tap = 0; tap < 4; tap++) begin
      correlation[2*tap]   = 18'(real_by_real[tap]) + 18'(imag_by_imag[tap]);
      correlation[2*tap+1] = 18'(imag_by_real[tap]) - 18'(real_by_imag[tap]);
    end

  always_ff @(posedge clk)
    for (int part = 0; part < 8; part++)
      increment[part] <= signed'({correlation[part], 8'd0}) >>> step;

  // TAP ACCUMULATORS, EDGE 34
  assign accumulate = update_valid & adapt;

  cpr_clock_gate u_accumulator_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (accumulate | tap_write),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  for (genvar part = 0; part < 8; part++) begin : g_accumulator
    localparam logic signed [23:0] RESET_VALUE = (part == 0 || part == 6) ? UNIT_TAP : 24'sd0;

    logic signed [26:0] total;
    logic signed [23:0] saturated;
    logic [11:0]        written;

    assign total = 27'(accumulator[part]) + 27'(increment[part]);
    assign saturated = (total > 27'sd8388607) ? 24'sh7FFFFF : (total < -27'sd8388608) ? 24'sh800000 : 24'(total);
    assign written = (part % 2 == 1) ? tap_value[23:12] : tap_value[11:0];

    always_ff @(posedge accumulator_clock)
      if (reset)
        accumulator[part] <= RESET_VALUE;
      else if (tap_write && tap_select == 2'(part / 2))
        accumulator[part] <= {written, 12'd0};
      else if (accumulate)
        accumulator[part] <= saturated;
  end

  // TAPS OUT, EDGE 35
  always_ff @(posedge clk)
    for (int part = 0; part < 8; part++)
      if (reset)
        taps[12*part +: 12] <= (part == 0 || part == 6) ? UNIT_TAP[23:12] : 12'd0;
      else
        taps[12*part +: 12] <= accumulator[part][23:12];

endmodule
