{
  "top": "yaqui_dds",
  "files": [
    "rtl/yd_pkg.sv",
    "rtl/yd_hb_csd_pkg.sv",
    "rtl/yd_sincos_rom.sv",
    "rtl/yd_clock_gate.sv",
    "rtl/yd_reset_sync.sv",
    "rtl/yd_env_ram.sv",
    "rtl/yd_context_rf.sv",
    "rtl/yd_lane.sv",
    "rtl/yd_gate_io.sv",
    "rtl/yd_cmd.sv",
    "rtl/yd_sum.sv",
    "rtl/yd_hb1.sv",
    "rtl/yd_hb2.sv",
    "rtl/yaqui_dds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "yaqui_dds_tb",
    "files": [
      "tb/yaqui_dds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gate_steps",
      "+test=collisions",
      "+test=envelope",
      "+test=idle_tones +verilator+rand+reset+2",
      "+test=reset_mid",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=limits",
      "+test=sincos_sweep",
      "+test=held_points",
      "+test=phase_step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func_1125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_gate_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
