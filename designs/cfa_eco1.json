{
 "top": "cfa",
 "files": [
  "build/cfa_eco1/src/rtl/cfa_pkg.sv",
  "build/cfa_eco1/src/rtl/cfa_clock_gate.sv",
  "build/cfa_eco1/src/rtl/cfa_slice.sv",
  "build/cfa_eco1/src/rtl/cfa_slice_word.sv",
  "build/cfa_eco1/src/rtl/cfa_slice_multiply.sv",
  "build/cfa_eco1/src/rtl/cfa_slice_bin.sv",
  "build/cfa_eco1/src/rtl/cfa_regfile_128x64.sv",
  "build/cfa_eco1/src/rtl/cfa.sv",
  "build/cfa_eco1/src/rtl/cfa_front.sv",
  "build/cfa_eco1/src/rtl/cfa_ingress.sv",
  "build/cfa_eco1/src/rtl/cfa_bin_bounds.sv",
  "build/cfa_eco1/src/rtl/cfa_root_table.sv",
  "build/cfa_eco1/src/rtl/cfa_station.sv",
  "build/cfa_eco1/src/rtl/cfa_drain_seq.sv",
  "build/cfa_eco1/src/rtl/cfa_reduce.sv",
  "build/cfa_eco1/src/rtl/cfa_beat_add.sv",
  "build/cfa_eco1/src/rtl/cfa_fold.sv",
  "build/cfa_eco1/src/rtl/cfa_egress.sv",
  "build/cfa_eco1/src/rtl/cfa_ram_128x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.937,
   "target_ns": 0.937
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cfa_tb",
  "files": [
   "build/cfa_eco1/src/tb/cfa_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/cfa_eco1/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=merges",
   "+test=markers",
   "+test=backpressure",
   "+test=limits",
   "+test=reset",
   "+test=clear",
   "+test=overflow",
   "+test=random",
   "+test=forward",
   "+test=saturate",
   "+test=reset_random"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cfa_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "cfa_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cfa.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
