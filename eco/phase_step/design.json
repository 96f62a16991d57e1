{
  "top": "yaqui_dds",
  "files": [
    "build/eco/phase_step/rtl/yd_pkg.sv",
    "build/eco/phase_step/rtl/yd_hb_csd_pkg.sv",
    "build/eco/phase_step/rtl/yd_sincos_rom.sv",
    "build/eco/phase_step/rtl/yd_clock_gate.sv",
    "build/eco/phase_step/rtl/yd_reset_sync.sv",
    "build/eco/phase_step/rtl/yd_env_ram.sv",
    "build/eco/phase_step/rtl/yd_context_rf.sv",
    "build/eco/phase_step/rtl/yd_lane.sv",
    "build/eco/phase_step/rtl/yd_gate_io.sv",
    "build/eco/phase_step/rtl/yd_cmd.sv",
    "build/eco/phase_step/rtl/yd_sum.sv",
    "build/eco/phase_step/rtl/yd_hb1.sv",
    "build/eco/phase_step/rtl/yd_hb2.sv",
    "build/eco/phase_step/rtl/yaqui_dds.sv"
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
  "model": "build/eco/phase_step/model/yd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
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
