// Differential decoding of one polarization at one position.
module lane_decode (
  input  logic       clk_bits,        // gated, edge 30
  input  logic [1:0] quadrant,
  input  logic [1:0] previous,        // quadrant of the symbol before in time
  output logic [1:0] bits
);

  logic [1:0] difference;

  assign difference = quadrant - previous;

  // Gray order: 0, 1, 2, 3 give 00, 01, 11, 10
  always_ff @(posedge clk_bits) begin
    bits <= {difference[1], difference[1] ^ difference[0]};
  end

endmodule
