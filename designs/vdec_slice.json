{
 "top": "vdec_slice",
 "files": [
  "rtl/vdec_clock_gate.v",
  "rtl/vdec_dequant.v",
  "rtl/vdec_extract.v",
  "rtl/vdec_field_pointer.v",
  "rtl/vdec_fma.v",
  "rtl/vdec_fma_adder.v",
  "rtl/vdec_fma_lzc.v",
  "rtl/vdec_fma_tree.v",
  "rtl/vdec_funnel.v",
  "rtl/vdec_header.v",
  "rtl/vdec_ingress.v",
  "rtl/vdec_outbuf.v",
  "rtl/vdec_predict.v",
  "rtl/vdec_prefix_adder.v",
  "rtl/vdec_ram_history.v",
  "rtl/vdec_ram_pending.v",
  "rtl/vdec_ram_row.v",
  "rtl/vdec_ram_table.v",
  "rtl/vdec_window.v",
  "rtl/vdec_slice.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "vdec_tb",
  "files": [
   "rtl/vdec_dealer.v",
   "rtl/vdec_desc_queue.v",
   "rtl/vdec_fetch.v",
   "rtl/vdec_merge.v",
   "rtl/vdec_regs.v",
   "rtl/vdec_reset_ctrl.v",
   "rtl/vdec_reset_sync.v",
   "rtl/vdec_ring_node.v",
   "rtl/vdec_sync.v",
   "rtl/vdec_top.v",
   "tb/bench_pkg.sv",
   "tb/axi_memory.sv",
   "tb/descriptor_driver.sv",
   "tb/attribute_checker.sv",
   "tb/ring_requester.sv",
   "tb/vdec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.gen_slice[0].u_slice",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=seeds",
   "+test=resets +seed=1",
   "+test=resets +seed=2",
   "+test=ring",
   "+test=longfields",
   "+test=boundaries",
   "+test=error_mask",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=arith"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/vdec.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_128x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vdec_slice/settings.tcl",
  "sdc": [
   "constraints/vdec_slice.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}