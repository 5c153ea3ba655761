{
  "top": "spantik_cpr",
  "files": [
    "build/revision_b1/rtl/spantik_pkg.sv",
    "build/revision_b1/rtl/cpr_arctangent.sv",
    "build/revision_b1/rtl/cpr_axi_slave.sv",
    "build/revision_b1/rtl/cpr_clock_gate.sv",
    "build/revision_b1/rtl/cpr_delay_ram.sv",
    "build/revision_b1/rtl/cpr_lane.sv",
    "build/revision_b1/rtl/cpr_phase_track.sv",
    "build/revision_b1/rtl/cpr_registers.sv",
    "build/revision_b1/rtl/cpr_reset_control.sv",
    "build/revision_b1/rtl/cpr_rotation.sv",
    "build/revision_b1/rtl/cpr_sync.sv",
    "build/revision_b1/rtl/cpr_table_ram.sv",
    "build/revision_b1/rtl/cpr_tap_update.sv",
    "build/revision_b1/rtl/cpr_window.sv",
    "build/revision_b1/rtl/lane_decode.sv",
    "build/revision_b1/rtl/lane_derotate.sv",
    "build/revision_b1/rtl/lane_fourth_power.sv",
    "build/revision_b1/rtl/lane_matrix.sv",
    "build/revision_b1/rtl/spantik_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "axi_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spantik_cpr_tb",
    "files": ["build/revision_b1/tb/spantik_cpr_tb.sv"],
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
      "+test=phases",
      "+test=dropped,identifier,axi_reset_valids"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": ["cpr_lane", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/spantik_cpr_b1.tcl", "sdc": ["constraints/spantik_cpr_b1_func.sdc", "constraints/spantik_cpr_b1_shift.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
