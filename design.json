{
  "top": "tpr",
  "files": [
    "rtl/tpr_pkg.sv",
    "rtl/tpr_clock_gate.sv",
    "rtl/tpr_sram_2p_128x64.sv",
    "rtl/tpr_sram_2p_64x64.sv",
    "rtl/tpr_sram_1p_256x64.sv",
    "rtl/tpr_factor_round.sv",
    "rtl/tpr_booth_multiplier.sv",
    "rtl/tpr_intake.sv",
    "rtl/tpr_cost_lane.sv",
    "rtl/tpr_splitter.sv",
    "rtl/tpr_arbiter.sv",
    "rtl/tpr_dispatch_queue.sv",
    "rtl/tpr_cluster_port.sv",
    "rtl/tpr_const_store.sv",
    "rtl/tpr_order_table.sv",
    "rtl/tpr_axil_regs.sv",
    "rtl/tpr_status.sv",
    "rtl/tpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tpr_tb",
    "files": ["tb/tpr_tb_pkg.sv", "tb/tpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=split",
      "+test=cull",
      "+test=credit",
      "+test=order",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=guard",
      "+test=random +seed=1",
      "+test=reuse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpr_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_unsplit_patches_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
