{
 "top": "tributary",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sram_2p_64x64.sv",
  "rtl/sample_window.sv",
  "rtl/farrow_branch.sv",
  "rtl/horner_step.sv",
  "rtl/farrow_filter.sv",
  "rtl/orthogonalizer.sv",
  "rtl/tone_estimator.sv",
  "rtl/moment_accumulator.sv",
  "rtl/partition_csr.sv",
  "rtl/tributary.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "deskew_tb",
  "files": [
   "rtl/port_register.sv",
   "rtl/reset_pipeline.sv",
   "rtl/config_link.sv",
   "rtl/register_file.sv",
   "rtl/csr_master.sv",
   "rtl/sweep_sequencer.sv",
   "rtl/cordic_vectoring.sv",
   "rtl/sequential_divider.sv",
   "rtl/spectral_estimator.sv",
   "rtl/sram_sp_256x64.sv",
   "rtl/deskew.sv",
   "tb/deskew_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/vectors"
  ],
  "seconds": 40,
  "instance": "dut.u_xi",
  "plusargs": [
   "+test=workload",
   "+test=delay",
   "+test=gaps",
   "+test=estimator",
   "+test=phase180",
   "+test=k_loop",
   "+test=link",
   "+test=reset",
   "+test=converge"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/deskew_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tributary.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": 48
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
