// Sum of the partitions' fourth-power terms and the five-cycle phase window.
module cpr_window
  import spantik_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     sum_valid,        // partial sums registered at edge 7 belong to a taken cycle
  input  logic [LANES*56-1:0]      partial_sum_in,   // psum_out of every partition, partition 0 lowest
  output logic signed [19:0]       window [4]        // x real, x imaginary, y real, y imaginary
);

  logic signed [13:0] partial [LANES][4];
  logic signed [15:0] lane_sum [4];
  logic signed [15:0] sum [4];
  logic signed [15:0] sum_delayed [4][3];
  logic signed [17:0] window_head [4];

  // PARTIAL SUMS IN
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 4; part++)
        partial[lane][part] <= partial_sum_in[56*lane+14*part +: 14];

  // SUM OF PARTITIONS
  always_comb
    for (int part = 0; part < 4; part++) begin
      lane_sum[part] = '0;
      for (int lane = 0; lane < LANES; lane++)
        lane_sum[part] = lane_sum[part] + 16'(partial[lane][part]);
    end

  // A bubble adds nothing to the window, and after reset every earlier sum is zero.
  always_ff @(posedge clk)
    for (int part = 0; part < 4; part++)
      if (reset) begin
        sum[part]         <= '0;
        sum_delayed[part] <= '{default: '0};
      end
      else begin
        sum[part]            <= sum_valid ? lane_sum[part] : 16'sd0;
        sum_delayed[part][0] <= sum[part];
        sum_delayed[part][1] <= sum_delayed[part][0];
        sum_delayed[part][2] <= sum_delayed[part][1];
      end

  // WINDOW
  // Four sums are added one cycle ahead, and the newest sum joins them at edge 11.
  always_ff @(posedge clk)
    for (int part = 0; part < 4; part++) begin
      window_head[part] <= 18'(sum[part]) + 18'(sum_delayed[part][0]) + 18'(sum_delayed[part][1]) + 18'(sum_delayed[part][2]);
      window[part]      <= 20'(window_head[part]) + 20'(sum[part]);
    end

endmodule
