{
 "top": "frp_port",
 "files": [
  "rtl/frp_pkg.sv",
  "rtl/frp_clock_gate.sv",
  "rtl/frp_sram_bank.sv",
  "rtl/frp_spine_writer.sv",
  "rtl/frp_bank_arbiter.sv",
  "rtl/frp_bank_select.sv",
  "rtl/frp_earliest.sv",
  "rtl/frp_tree.sv",
  "rtl/frp_lookahead.sv",
  "rtl/frp_rescale.sv",
  "rtl/frp_header_fetch.sv",
  "rtl/frp_pacer.sv",
  "rtl/frp_release.sv",
  "rtl/frp_streamer.sv",
  "rtl/frp_mac_stage.sv",
  "rtl/frp_request.sv",
  "rtl/frp_ring_node.sv",
  "rtl/frp_port.sv"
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
  "top": "frp_tb",
  "files": [
   "rtl/frp_ingest.sv",
   "rtl/frp_spine_stage.sv",
   "rtl/frp_prefetch_arbiter.sv",
   "rtl/frp_time_base.sv",
   "rtl/frp_config_decoder.sv",
   "rtl/frp_top.sv",
   "model/frp_spec_pkg.sv",
   "model/frp_model_pkg.sv",
   "tb/frp_record.sv",
   "tb/frp_dma_model.sv",
   "tb/frp_mac_sink.sv",
   "tb/frp_config.sv",
   "tb/frp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=overtake,release_order,landing_loop,contention_order,winner_refill",
   "+test=reset",
   "+test=bad_records,grant_latency,marker_length",
   "+test=ratio",
   "+test=config,status_flush,refill_order",
   "+test=pause",
   "+test=review,split_rule,spine_stall",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=due",
   "+test=edges"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_port0"
 },
 "spec": "doc/interface.rst",
 "model": "model/frp_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/frp_port_func.sdc"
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
