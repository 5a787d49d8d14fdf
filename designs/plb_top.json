{
 "top": "plb_top",
 "files": [
  "rtl/plb_bin.sv",
  "rtl/plb_celltab.sv",
  "rtl/plb_clock_gate.sv",
  "rtl/plb_hist.sv",
  "rtl/plb_lane.sv",
  "rtl/plb_lanes.sv",
  "rtl/plb_lenc.sv",
  "rtl/plb_mbist.sv",
  "rtl/plb_merge.sv",
  "rtl/plb_pass.sv",
  "rtl/plb_prefix.sv",
  "rtl/plb_regs.sv",
  "rtl/plb_reset_sync.sv",
  "rtl/plb_rf_128x64.sv",
  "rtl/plb_scatter.sv",
  "rtl/plb_sched.sv",
  "rtl/plb_sort.sv",
  "rtl/plb_sram_256x256.sv",
  "rtl/plb_sram_256x64.sv",
  "rtl/plb_store.sv",
  "rtl/plb_sweep.sv",
  "rtl/plb_sync.sv",
  "rtl/plb_top.sv",
  "rtl/plb_wload.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "plb_tb",
  "files": [
   "tb/plb_fault_pkg.sv",
   "tb/plb_tb_pkg.sv",
   "tb/plb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ordered",
   "+test=spread",
   "+test=random +seed=11",
   "+test=regs",
   "+test=reset_clk +seed=21",
   "+test=reset_cfg +seed=31",
   "+test=reset_both +seed=41",
   "+test=mode",
   "+test=mbist",
   "+test=mbist_stuck +seed=51",
   "+test=review"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/plb_model.py",
 "macros": [
  "plb_sweep",
  "fakeram_256x64",
  "fakeram7_256x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/plb_top/config.tcl",
  "sdc": [
   "constraints/plb_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pass_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}