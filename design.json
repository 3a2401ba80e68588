{
 "top": "dogfish_beq",
 "files": [
  "rtl/beq_buffer_ram.sv",
  "rtl/beq_capture.sv",
  "rtl/beq_clock_gate.sv",
  "rtl/beq_clock_mux.sv",
  "rtl/beq_clocks.sv",
  "rtl/beq_csa_tree.sv",
  "rtl/beq_error.sv",
  "rtl/beq_fir_array.sv",
  "rtl/beq_parser.sv",
  "rtl/beq_replay.sv",
  "rtl/beq_sequencer.sv",
  "rtl/beq_sync.sv",
  "rtl/beq_tap_out.sv",
  "rtl/beq_tap_ram.sv",
  "rtl/beq_tap_store.sv",
  "rtl/beq_tap_update.sv",
  "rtl/dogfish_beq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fast",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "clk_cap",
   "period_ns": 1.28,
   "target_ns": 1.28
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cap_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "beq_tb",
  "files": [
   "tb/beq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_fast",
   "+test=reset_cap",
   "+test=back_to_back",
   "+test=pairing",
   "+test=first_onu",
   "+test=config",
   "+test=backpressure",
   "+test=polarization",
   "+test=phase",
   "+test=failure",
   "+test=registers"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/beq_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_preamble_to_taps_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Constrained CMA for polarization demultiplexing (Zia and Chahabi)",
   "Two-stage CMA equalizer (Xie and Chandrasekhar)"
  ]
 }
}