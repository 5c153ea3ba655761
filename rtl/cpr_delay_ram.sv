// Fixed delay line on the kit's 64x64 register file.
module cpr_delay_ram #(
  parameter int WIDTH = 32,           // data bits, at most 64
  parameter int DELAY = 19            // cycles from write to read, 1 to 63
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // ADDRESS COUNTERS
  // Both counters advance every cycle, bubbles included, and start DELAY apart,
  // so a word is read DELAY cycles after its write and never at the address
  // being written.
  logic [5:0] write_address;
  logic [5:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= 6'(64 - DELAY);
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  // REGISTER FILE
  // Both ports are deselected while scan_en is high, so a shift neither writes
  // the array nor moves the read data.
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic        enable;

  assign write_word = 64'(write_data);
  assign enable = !scan_en;

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (enable),
    .rclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (enable),
    .rdata_out (read_word)
  );

  assign read_data = read_word[WIDTH-1:0];

endmodule
