// Sizes shared by the top and the lane partitions.
package spantik_pkg;

  localparam int LANE_POSITIONS = 2;                      // symbol positions per partition
  localparam int LANES = 4;
  localparam int POSITIONS = LANES * LANE_POSITIONS;      // per polarization per cycle

  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 10;
  localparam int TOP_AXI_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CLK_CHAINS + TOP_AXI_CHAINS + LANES * LANE_SCAN_CHAINS;

endpackage
