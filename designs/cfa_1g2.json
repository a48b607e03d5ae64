{
 "top": "cfa",
 "files": [
  "build/1g2/rtl/cfa_pkg.sv",
  "build/1g2/rtl/cfa_clock_gate.sv",
  "build/1g2/rtl/cfa_slice.sv",
  "build/1g2/rtl/cfa_slice_word.sv",
  "build/1g2/rtl/cfa_slice_multiply.sv",
  "build/1g2/rtl/cfa_slice_bin.sv",
  "build/1g2/rtl/cfa_regfile_128x64.sv",
  "build/1g2/rtl/cfa.sv",
  "build/1g2/rtl/cfa_front.sv",
  "build/1g2/rtl/cfa_ingress.sv",
  "build/1g2/rtl/cfa_bin_bounds.sv",
  "build/1g2/rtl/cfa_root_table.sv",
  "build/1g2/rtl/cfa_station.sv",
  "build/1g2/rtl/cfa_drain_seq.sv",
  "build/1g2/rtl/cfa_reduce.sv",
  "build/1g2/rtl/cfa_beat_add.sv",
  "build/1g2/rtl/cfa_fold.sv",
  "build/1g2/rtl/cfa_egress.sv",
  "build/1g2/rtl/cfa_ram_128x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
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
   "build/1g2/tb/cfa_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/1g2/tests/cases"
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
   "constraints/1g2/cfa.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
