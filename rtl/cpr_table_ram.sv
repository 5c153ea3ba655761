// Single-port 256x32 table memory, deselected during scan shift.
module cpr_table_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic select;

  assign select = ce_in & ~scan_en;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
