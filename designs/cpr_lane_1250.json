{
  "top": "cpr_lane",
  "files": [
    "rtl/spantik_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_delay_ram.sv",
    "rtl/lane_matrix.sv",
    "rtl/lane_fourth_power.sv",
    "rtl/lane_derotate.sv",
    "rtl/lane_decode.sv",
    "rtl/cpr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8}
  ],
  "reset": {"port": "rst_in", "active": "high", "sync": true},
  "bench": {
    "top": "spantik_cpr_tb",
    "files": [
      "rtl/cpr_arctangent.sv",
      "rtl/cpr_axi_slave.sv",
      "rtl/cpr_phase_track.sv",
      "rtl/cpr_registers.sv",
      "rtl/cpr_reset_control.sv",
      "rtl/cpr_rotation.sv",
      "rtl/cpr_sync.sv",
      "rtl/cpr_table_ram.sv",
      "rtl/cpr_tap_update.sv",
      "rtl/cpr_window.sv",
      "rtl/spantik_cpr.sv",
      "tb/spantik_cpr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=bubbles",
      "+test=latency",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets_together +verilator+rand+reset+2 +verilator+seed+1",
      "+test=tables",
      "+test=quiet_reset",
      "+test=registers",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cpr_lane_1250.tcl", "sdc": ["constraints/cpr_lane_1250_func.sdc", "constraints/cpr_lane_1250_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
