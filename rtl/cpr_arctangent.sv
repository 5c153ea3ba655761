// Angle of the negated window sum through the arctangent table, divided by four.
module cpr_arctangent (
  input  logic               clk,
  input  logic               scan_en,
  input  logic signed [19:0] window_real,       // W(t), edge 11
  input  logic signed [19:0] window_imag,
  input  logic               read_valid,        // the ratio registered at edge 17 belongs to a taken cycle
  input  logic               data_valid,        // the table was read at edge 18 for a taken cycle
  output logic [9:0]         estimate,          // p, edge 20

  // table window
  input  logic               stopped,
  input  logic               table_enable,
  input  logic               table_write,
  input  logic [7:0]         table_address,
  input  logic [31:0]        table_write_data,
  output logic [31:0]        table_read_data
);

  typedef struct packed {
    logic swap;
    logic x_negative;
    logic y_negative;
  } octant_t;

  logic [19:0] magnitude_real;
  logic [19:0] magnitude_imag;
  logic        swap;
  octant_t     fold_octant;
  logic [19:0] fold_large;
  logic [19:0] fold_small;

  logic [4:0]  leading_zeros;
  logic [9:0]  normal_large;
  logic [9:0]  normal_small;

  logic [9:0]  remainder [5];
  logic [9:0]  divisor [5];
  logic        nonzero [5];
  octant_t     divide_octant [5];

  logic [7:0]  ratio;
  octant_t     read_octant;
  octant_t     data_octant;
  logic [9:0]  angle;
  logic        negate;
  logic [1:0]  quarter;
  logic [11:0] signed_angle;
  logic [11:0] full_angle;

  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;

  // FOLDING, EDGE 12
  // The estimate uses X = -Re W and Y = -Im W, so a sign is negative when the window component is positive.
  assign magnitude_real = window_real[19] ? 20'(-window_real) : 20'(window_real);
  assign magnitude_imag = window_imag[19] ? 20'(-window_imag) : 20'(window_imag);
  assign swap = magnitude_imag > magnitude_real;

  always_ff @(posedge clk) begin
    fold_octant.swap       <= swap;
    fold_octant.x_negative <= ~window_real[19] & (window_real != 20'sd0);
    fold_octant.y_negative <= ~window_imag[19] & (window_imag != 20'sd0);
    fold_large             <= swap ? magnitude_imag : magnitude_real;
    fold_small             <= swap ? magnitude_real : magnitude_imag;
  end

  // NORMALIZATION, EDGE 13
  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++)
      if (fold_large[bit_index])
        leading_zeros = 5'(19 - bit_index);
  end

  assign normal_large = 10'((fold_large << leading_zeros) >> 10);
  assign normal_small = 10'((fold_small << leading_zeros) >> 10);

  always_ff @(posedge clk) begin
    remainder[0]     <= normal_small;
    divisor[0]       <= normal_large;
    nonzero[0]       <= fold_large != 20'd0;
    divide_octant[0] <= fold_octant;
  end

  // RATIO, EDGES 14 TO 17
  // Restoring division, two quotient bits per cycle. The remainder never exceeds the divisor, so ny = nx
  // gives all ones, which is the limit of 255.
  for (genvar step = 0; step < 4; step++) begin : g_divide
    logic [10:0] first_doubled;
    logic        first_bit;
    logic [9:0]  first_remainder;
    logic [10:0] second_doubled;
    logic        second_bit;
    logic [9:0]  second_remainder;
    logic [2*step+1:0] quotient;           // bits of q found so far, most significant first

    assign first_doubled = {remainder[step], 1'b0};
    assign first_bit = first_doubled >= {1'b0, divisor[step]};
    assign first_remainder = first_bit ? 10'(first_doubled - {1'b0, divisor[step]}) : first_doubled[9:0];
    assign second_doubled = {first_remainder, 1'b0};
    assign second_bit = second_doubled >= {1'b0, divisor[step]};
    assign second_remainder = second_bit ? 10'(second_doubled - {1'b0, divisor[step]}) : second_doubled[9:0];

    always_ff @(posedge clk) begin
      remainder[step+1]     <= second_remainder;
      divisor[step+1]       <= divisor[step];
      nonzero[step+1]       <= nonzero[step];
      divide_octant[step+1] <= divide_octant[step];
    end

    if (step == 0) begin : g_first
      always_ff @(posedge clk)
        quotient <= {first_bit, second_bit};
    end
    else begin : g_next
      always_ff @(posedge clk)
        quotient <= {g_divide[step-1].quotient, first_bit, second_bit};
    end
  end

  // An empty window has nx = 0, and its ratio is 0.
  assign ratio = nonzero[4] ? g_divide[3].quotient : 8'd0;

  // TABLE READ, EDGE 18
  assign ram_select = stopped ? table_enable : read_valid;
  assign ram_write = stopped & table_enable & table_write;
  assign ram_address = stopped ? table_address : ratio;

  cpr_table_ram u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ram_select),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (table_write_data),
    .rd_out  (table_read_data)
  );

  always_ff @(posedge clk)
    read_octant <= divide_octant[4];

  // TABLE DATA, EDGE 19
  // The memory's output is defined only in the cycle after a read, so it is captured only then.
  always_ff @(posedge clk) begin
    if (data_valid)
      angle <= table_read_data[9:0];
    data_octant <= read_octant;
  end

  // OCTANT CORRECTION, EDGE 20
  // The three corrections in turn reduce to a quarter-turn offset plus or minus the table angle.
  assign negate = data_octant.swap ^ data_octant.x_negative ^ data_octant.y_negative;

  always_comb
    case ({data_octant.y_negative, data_octant.x_negative, data_octant.swap})
      3'b000:  quarter = 2'd0;
      3'b001:  quarter = 2'd1;
      3'b010:  quarter = 2'd2;
      3'b011:  quarter = 2'd1;
      3'b100:  quarter = 2'd0;
      3'b101:  quarter = 2'd3;
      3'b110:  quarter = 2'd2;
      default: quarter = 2'd3;
    endcase

  assign signed_angle = negate ? 12'(-{2'b00, angle}) : {2'b00, angle};
  assign full_angle = {quarter, 10'd0} + signed_angle;

  always_ff @(posedge clk)
    estimate <= 10'(full_angle >> 2);

endmodule
