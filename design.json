{
  "top": "rri",
  "files": [
    "build/src/rtl/rri_pkg.sv",
    "build/src/rtl/rri.sv",
    "build/src/rtl/rri_ckpt.sv",
    "build/src/rtl/rri_clock_gate.sv",
    "build/src/rtl/rri_dispatch.sv",
    "build/src/rtl/rri_freelist.sv",
    "build/src/rtl/rri_iq.sv",
    "build/src/rtl/rri_operand.sv",
    "build/src/rtl/rri_regfile.sv",
    "build/src/rtl/rri_regport.sv",
    "build/src/rtl/rri_rename.sv",
    "build/src/rtl/rri_sram_ckpt.sv",
    "build/src/rtl/rri_sram_rf.sv",
    "build/src/rtl/rri_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rri_tb",
    "files": [
      "build/src/tb/rri_ref_pkg.sv",
      "build/src/tb/rri_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=rename_cases",
      "+test=issue_cases",
      "+test=branch_cases",
      "+test=stamp_cases",
      "+test=queue_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/src/tb/rri_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rri_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}