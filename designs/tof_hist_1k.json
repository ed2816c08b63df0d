{
 "top": "tof_hist",
 "files": [
  "rtl/clock_gate.v",
  "rtl/sync_cell.v",
  "rtl/reset_sync.v",
  "rtl/bank_ram.v",
  "rtl/bank_update.v",
  "rtl/event_frontend.v",
  "rtl/frame_ctrl.v",
  "rtl/seed_rom.v",
  "rtl/pileup_divider.v",
  "rtl/matched_filter.v",
  "rtl/peak_search.v",
  "rtl/peak_engine.v",
  "rtl/result_stream.v",
  "rtl/reg_port.v",
  "rtl/reg_file.v",
  "rtl/tof_hist.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.7,
   "target_ns": 8.7
  },
  {
   "port": "reg_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "tof_hist_tb",
  "files": [
   "tb/tof_hist_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=two_channel",
   "+test=idle",
   "+test=calib",
   "+test=regs",
   "+test=hits",
   "+test=stall",
   "+test=peaks",
   "+test=frames",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both"
  ],
  "defines": [
   "TOF_HIST_1K"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tof_hist_model.py",
 "macros": [
  "RM_IHPSG13_2P_1024x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_readout_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "defines": [
  "TOF_HIST_1K"
 ]
}