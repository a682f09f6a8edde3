{
 "top": "cde_slice",
 "files": [
  "build/cde_slice_1g25_lp/src/rtl/cde_pkg.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_bfly4.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_cfg.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_cmul.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_ctrl.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_fft.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_hist.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_icg.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_ifft.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_in.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_iro.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_oro.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_rf128x64.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_rf64x64.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_rst_sync.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_slice.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_sum.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_sync2.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_td.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_transpose.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_twiddle.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_twmul.sv",
  "build/cde_slice_1g25_lp/src/rtl/cde_twrom.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "clk_cfg",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cde_slice_tb",
  "files": [
   "build/cde_slice_1g25_lp/src/tb/cde_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "tests/cases_sat"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=td_only",
   "+test=saturate",
   "+test=swap",
   "+test=reset",
   "+test=errors",
   "+test=restore",
   "+test=restore_meet",
   "+test=restore_flow",
   "+test=err_sat",
   "+test=cfg_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/cde_slice.rst",
 "model": "model/cde_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cde_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
