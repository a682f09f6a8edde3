{
 "top": "cde_slice",
 "files": [
  "rtl/cde_pkg.sv",
  "rtl/cde_bfly4.sv",
  "rtl/cde_cfg.sv",
  "rtl/cde_cmul.sv",
  "rtl/cde_ctrl.sv",
  "rtl/cde_fft.sv",
  "rtl/cde_hist.sv",
  "rtl/cde_icg.sv",
  "rtl/cde_ifft.sv",
  "rtl/cde_in.sv",
  "rtl/cde_iro.sv",
  "rtl/cde_oro.sv",
  "rtl/cde_rf128x64.sv",
  "rtl/cde_rf64x64.sv",
  "rtl/cde_rst_sync.sv",
  "rtl/cde_slice.sv",
  "rtl/cde_sum.sv",
  "rtl/cde_sync2.sv",
  "rtl/cde_td.sv",
  "rtl/cde_transpose.sv",
  "rtl/cde_twiddle.sv",
  "rtl/cde_twmul.sv",
  "rtl/cde_twrom.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.888889,
   "target_ns": 0.888889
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
   "tb/cde_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=td_only",
   "+test=saturate",
   "+test=swap",
   "+test=reset",
   "+test=errors"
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