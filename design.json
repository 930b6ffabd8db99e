{
 "top": "lsu",
 "files": [
  "rtl/lsu_pkg.sv"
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
   "period_ns": null,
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
   "constraints/lsu_func.sdc",
   "constraints/lsu_capture.sdc",
   "constraints/lsu_shift.sdc"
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
 "bench": null
}