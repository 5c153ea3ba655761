// Integrated clock gate whose enable also opens on the domain reset.
module cpr_clock_gate (
  input  logic clk,
  input  logic reset,       // synchronous reset of the gated registers' domain
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // A register behind the gate must see its reset, so the reset opens the gate.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
