{
  "top": "rri",
  "files": [
    "rtl/rri_pkg.sv",
    "rtl/rri.sv",
    "rtl/rri_ckpt.sv",
    "rtl/rri_clock_gate.sv",
    "rtl/rri_dispatch.sv",
    "rtl/rri_freelist.sv",
    "rtl/rri_iq.sv",
    "rtl/rri_operand.sv",
    "rtl/rri_regfile.sv",
    "rtl/rri_regport.sv",
    "rtl/rri_rename.sv",
    "rtl/rri_sram_ckpt.sv",
    "rtl/rri_sram_rf.sv",
    "rtl/rri_sync.sv"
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
      "tb/rri_ref_pkg.sv",
      "tb/rri_tb.sv"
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
  "model": "tb/rri_ref_pkg.sv",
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