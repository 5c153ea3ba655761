{
  "top": "spantik_cpr",
  "files": [
    "rtl/spantik_pkg.sv",
    "rtl/cpr_arctangent.sv",
    "rtl/cpr_axi_slave.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_delay_ram.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_phase_track.sv",
    "rtl/cpr_registers.sv",
    "rtl/cpr_reset_control.sv",
    "rtl/cpr_rotation.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_table_ram.sv",
    "rtl/cpr_tap_update.sv",
    "rtl/cpr_window.sv",
    "rtl/lane_decode.sv",
    "rtl/lane_derotate.sv",
    "rtl/lane_fourth_power.sv",
    "rtl/lane_matrix.sv",
    "rtl/spantik_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "axi_clk", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spantik_cpr_tb",
    "files": ["tb/spantik_cpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["cpr_lane", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/spantik_cpr_1250.tcl", "sdc": ["constraints/spantik_cpr_1250_func.sdc", "constraints/spantik_cpr_1250_shift.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
