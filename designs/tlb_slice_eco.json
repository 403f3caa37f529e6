{
  "top": "tlb_slice",
  "files": [
    "build/eco/src/rtl/common/tlb_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_bank.sv",
    "build/eco/src/rtl/common/sram_spill.sv",
    "build/eco/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kindersley_tb",
    "files": [
      "build/eco/src/rtl/common/clock_mux.sv",
      "build/eco/src/rtl/common/sync_cell.sv",
      "build/eco/src/rtl/common/reset_sync.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/kindersley_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=sustained +cases=build/eco/src/tests/cases",
      "+test=idle,one_port,latency +cases=build/eco/src/tests/cases",
      "+test=miss_fill +cases=build/eco/src/tests/cases",
      "+test=invalidate +cases=build/eco/src/tests/cases",
      "+test=parity +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=bist +sram_fault=0:1:0:100,2:2:255:86,5:4:31:230,7:4:63:126 +cases=build/eco/src/tests/cases",
      "+test=invalidate_other +cases=build/eco/src/tests/cases",
      "+test=port_fence +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/tlb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tlb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
