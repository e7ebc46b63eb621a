{
 "top": "fncc",
 "files": [
  "rtl/sram_512x32.v",
  "rtl/sram_512x64.v",
  "rtl/sram_256x32.v",
  "rtl/clock_gate.v",
  "rtl/sync_2ff.v",
  "rtl/reset_sync.v",
  "rtl/stream_stage.v",
  "rtl/sdf_fft32.v",
  "rtl/tile_loader.v",
  "rtl/template_loader.v",
  "rtl/transpose_buffer.v",
  "rtl/spectrum_multiplier.v",
  "rtl/template_splitter.v",
  "rtl/normalizer.v",
  "rtl/peak_picker.v",
  "rtl/result_port.v",
  "rtl/pass_sequencer.v",
  "rtl/control_regs.v",
  "rtl/bist_port.v",
  "rtl/fncc.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "clk_ctrl",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ctrl_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fncc_tb",
  "files": [
   "tb/fncc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=map_gap",
   "+test=one_tile",
   "+test=reset_core",
   "+test=reset_ctrl",
   "+test=registers",
   "+test=mbist",
   "+test=images",
   "+test=region_size",
   "+test=crossing"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fncc_model/datapath.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/fncc_func.sdc"
  ]
 },
 "goal": {
  "figure": "search_ms",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "doc/specification.rst",
   "doc/interface.rst",
   "doc/units.rst",
   "doc/arithmetic.rst"
  ]
 }
}