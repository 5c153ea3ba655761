// Quarter-turn phase-jump correction for one polarization.
module cpr_phase_track (
  input  logic        clk,
  input  logic        reset,
  input  logic        estimate_valid,    // the estimate registered at edge 20 belongs to a taken cycle
  input  logic [9:0]  estimate,          // p, a quarter turn in 1024 steps
  output logic [11:0] phase              // phi, edge 21
);

  logic [9:0]  difference;
  logic [11:0] phase_next;

  // The step is p - phi modulo a quarter turn, taken as a signed value.
  assign difference = estimate - phase[9:0];
  assign phase_next = phase + {{2{difference[9]}}, difference};

  always_ff @(posedge clk)
    if (reset)
      phase <= '0;
    else if (estimate_valid)
      phase <= phase_next;

endmodule
