{
  "top": "qsr_slice",
  "files": [
    "rtl/qsr_pkg.sv",
    "rtl/qsr_clock_gate.sv",
    "rtl/qsr_ram_128x64.sv",
    "rtl/qsr_ram_256x64.sv",
    "rtl/qsr_ctx_bank.sv",
    "rtl/qsr_desc_store.sv",
    "rtl/qsr_quiesce.sv",
    "rtl/qsr_shadow.sv",
    "rtl/qsr_pack.sv",
    "rtl/qsr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qsr_tb",
    "files": [
      "rtl/qsr_sync.sv",
      "rtl/qsr_regfile_64x64.sv",
      "rtl/qsr_record_route.sv",
      "rtl/qsr_seq.sv",
      "rtl/qsr_merge.sv",
      "rtl/qsr_crc.sv",
      "rtl/qsr_staging.sv",
      "rtl/qsr_msix.sv",
      "rtl/qsr_axi_master.sv",
      "rtl/qsr_apb_regs.sv",
      "rtl/qsr_top.sv",
      "tb/qsr_tb_pkg.sv",
      "tb/qsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=context",
      "+test=function",
      "+test=records",
      "+test=shadow",
      "+test=restore_errors",
      "+test=axi",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=limits",
      "+test=contention",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qsr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qsr_slice/config.mk",
    "sdc": [
      "constraints/qsr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_context_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
