{
 "top": "lsu",
 "files": [
  "rtl/lsu_pkg.sv",
  "rtl/lsu_agu.sv",
  "rtl/lsu_apb.sv",
  "rtl/lsu_bank_arb.sv",
  "rtl/lsu_bist.sv",
  "rtl/lsu_clock_gate.sv",
  "rtl/lsu_clock_mux.sv",
  "rtl/lsu_ctrl_regs.sv",
  "rtl/lsu_issue.sv",
  "rtl/lsu_l2_if.sv",
  "rtl/lsu_ldq.sv",
  "rtl/lsu_miss_ctrl.sv",
  "rtl/lsu_pipe.sv",
  "rtl/lsu_reset_sync.sv",
  "rtl/lsu_result.sv",
  "rtl/lsu_sram_data.sv",
  "rtl/lsu_sram_tag.sv",
  "rtl/lsu_stq_prefix_or.sv",
  "rtl/lsu_stq.sv",
  "rtl/lsu_sync.sv",
  "rtl/lsu_tag_ctrl.sv",
  "rtl/lsu_test_clock.sv",
  "rtl/lsu_tlb.sv",
  "rtl/lsu_cross_check.sv",
  "rtl/lsu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_l2",
   "period_ns": 2.222,
   "target_ns": 2.222
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "test_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "spec": "doc/spec.rst",
 "model": "model/lsu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/lsu_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_dual_load_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Loongson 3A5000 LA464 microarchitecture (load-store unit, store-to-load checks at 8-byte granularity)",
   "Loongson-3 development history"
  ]
 },
 "bench": {
  "top": "lsu_tb",
  "files": [
   "tb/lsu_tb_pkg.sv",
   "tb/lsu_tb_core.sv",
   "tb/lsu_tb_l2.sv",
   "tb/lsu_tb_apb.sv",
   "tb/lsu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=bist",
   "+test=resets",
   "+test=probes",
   "+test=misaligned",
   "+test=store_merge",
   "+test=eviction",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=maintenance",
   "+test=tlb",
   "+test=scan"
  ]
 }
}