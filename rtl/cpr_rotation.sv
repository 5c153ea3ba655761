// Rotation factor of one polarization from the cosine and sine table.
module cpr_rotation (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [11:2] phase,             // phi, edge 21
  input  logic        read_valid,        // the phase registered at edge 21 belongs to a taken cycle
  input  logic        data_valid,        // the table was read at edge 22 for a taken cycle
  output logic [23:0] rotation,          // {sine, cosine} of phi, edge 23

  // table window
  input  logic        stopped,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data
);

  logic [1:0]  quadrant;
  logic [11:0] cosine;
  logic [11:0] sine;
  logic [11:0] rotation_cosine;
  logic [11:0] rotation_sine;

  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;

  // TABLE READ, EDGE 22
  assign ram_select = stopped ? table_enable : read_valid;
  assign ram_write = stopped & table_enable & table_write;
  assign ram_address = stopped ? table_address : phase[9:2];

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
    quadrant <= phase[11:10];

  // QUADRANT, EDGE 23
  assign cosine = table_read_data[11:0];
  assign sine = table_read_data[27:16];

  always_comb
    case (quadrant)
      2'd0: begin
        rotation_cosine = cosine;
        rotation_sine   = sine;
      end
      2'd1: begin
        rotation_cosine = -sine;
        rotation_sine   = cosine;
      end
      2'd2: begin
        rotation_cosine = -cosine;
        rotation_sine   = -sine;
      end
      default: begin
        rotation_cosine = sine;
        rotation_sine   = -cosine;
      end
    endcase

  // The memory's output is defined only in the cycle after a read, so it is captured only then.
  always_ff @(posedge clk)
    if (data_valid)
      rotation <= {rotation_sine, rotation_cosine};

endmodule
