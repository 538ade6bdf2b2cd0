{
  "top": "l3d_slice",
  "files": [
    "rtl/l3d_pkg.sv",
    "rtl/l3d_sync2.sv",
    "rtl/l3d_clock_gate.sv",
    "rtl/l3d_sram_256x64.sv",
    "rtl/l3d_ecc_enc.sv",
    "rtl/l3d_ecc_dec.sv",
    "rtl/l3d_bank_collar.sv",
    "rtl/l3d_bank.sv",
    "rtl/l3d_maint_history.sv",
    "rtl/l3d_maint_list.sv",
    "rtl/l3d_maint_scrub.sv",
    "rtl/l3d_maint_sequence.sv",
    "rtl/l3d_maint_slot.sv",
    "rtl/l3d_maint.sv",
    "rtl/l3d_steer.sv",
    "rtl/l3d_return_column.sv",
    "rtl/l3d_return.sv",
    "rtl/l3d_config.sv",
    "rtl/l3d_mbist.sv",
    "rtl/l3d_ring_stage.sv",
    "rtl/l3d_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l3d_slice_tb",
    "files": [
      "tb/l3d_fault_pkg.sv",
      "tb/l3d_tb_code_pkg.sv",
      "tb/l3d_tb_scoreboard_pkg.sv",
      "tb/l3d_tb_port_if.sv",
      "tb/l3d_tb_tests_pkg.sv",
      "tb/l3d_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=mbist_clear",
      "+test=ecc",
      "+test=history",
      "+test=races",
      "+test=config",
      "+test=reset",
      "+test=list_full",
      "+test=races +seed=2",
      "+test=history +seed=2 +then=settle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l3d_ecc.py",
  "macros": [
    "fakeram_256x64",
    "l3d_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/constraints/l3d_slice.sdc",
      "flow/constraints/l3d_slice_scan.sdc"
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