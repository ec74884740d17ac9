{
 "top": "oldmeldrum_ack",
 "files": [
  "build/quickack/src/rtl/oma_pkg.sv",
  "build/quickack/src/rtl/sync_cell.sv",
  "build/quickack/src/rtl/clock_gate.sv",
  "build/quickack/src/rtl/ctx_sram.sv",
  "build/quickack/src/rtl/deadline_sram.sv",
  "build/quickack/src/rtl/bank_fifo.sv",
  "build/quickack/src/rtl/sweep_engine.sv",
  "build/quickack/src/rtl/bank.sv",
  "build/quickack/src/rtl/timer_sweep.sv",
  "build/quickack/src/rtl/rx_ingress.sv",
  "build/quickack/src/rtl/async_fifo.sv",
  "build/quickack/src/rtl/snoop_ingress.sv",
  "build/quickack/src/rtl/ack_arbiter.sv",
  "build/quickack/src/rtl/oldmeldrum_ack.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "coh_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "coh_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "oma_tb",
  "files": [
   "build/quickack/src/tb/oma_model_pkg.sv",
   "build/quickack/src/tb/oma_agent_pkg.sv",
   "build/quickack/src/tb/oma_port_checks.sv",
   "build/quickack/src/tb/oma_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=latency +then=wake_on_sweep",
   "+test=same_connection +then=reopen",
   "+test=sustained +then=quickack_sustained",
   "+test=virus",
   "+test=idle +then=quickack_latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=config +then=deadline_share",
   "+test=window +then=window_limit",
   "+test=reset_core +then=quickack",
   "+test=reset_coh",
   "+test=reset_both"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/quickack/src/tb/oma_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "RFC 9293",
   "RFC 7323",
   "RFC 1122"
  ]
 }
}