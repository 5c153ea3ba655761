// Reset synchronizers, core reset entry and release, and the AXI ready gate.
module cpr_reset_control
  import spantik_pkg::*;
(
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             slave_quiet,        // readys low and no core access pending
  input  logic             acknowledge,        // core side of the request handshake
  output logic             axi_reset,
  output logic             core_open,          // readys may rise
  output logic             core_reset,         // the top's own registers
  output logic [LANES-1:0] lane_reset          // rst_in of each partition
);

  logic core_sync;
  logic axi_sync;
  logic core_request;
  logic core_hold;                             // axi_clk register, so it changes only at axi_clk edges
  logic core_hold_delayed;

  // SYNCHRONIZERS
  cpr_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_sync)
  );

  cpr_sync u_axi_sync (
    .clk      (axi_clk),
    .async_in (axi_rst_n),
    .sync_out (axi_sync)
  );

  assign core_request = ~core_sync;
  assign axi_reset = ~axi_sync;

  // ENTRY AND RELEASE
  // Entry waits until the slave has closed its readys and the core has answered every accepted transfer.
  always_ff @(posedge axi_clk)
    core_hold <= core_request & (core_hold | (slave_quiet & ~acknowledge));

  assign core_open = ~core_request & ~core_hold;

  // RESET PIPELINE
  // Each partition registers rst_in once more, so the top's own reset takes two stages to change at the same edge.
  always_ff @(posedge clk) begin
    lane_reset        <= {LANES{core_hold}};
    core_hold_delayed <= core_hold;
    core_reset        <= core_hold_delayed;
  end

endmodule
