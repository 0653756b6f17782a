{
 "top": "menhaden_isq",
 "files": [
  "build/menhaden_isq_eco/src/rtl/isq_clock_gate.v",
  "build/menhaden_isq_eco/src/rtl/isq_sync.v",
  "build/menhaden_isq_eco/src/rtl/isq_reset_sync.v",
  "build/menhaden_isq_eco/src/rtl/isq_ram_32x46.v",
  "build/menhaden_isq_eco/src/rtl/isq_dispatch.v",
  "build/menhaden_isq_eco/src/rtl/isq_steer.v",
  "build/menhaden_isq_eco/src/rtl/isq_fifo.v",
  "build/menhaden_isq_eco/src/rtl/isq_ready_table.v",
  "build/menhaden_isq_eco/src/rtl/isq_issue_core.v",
  "build/menhaden_isq_eco/src/rtl/isq_payload.v",
  "build/menhaden_isq_eco/src/rtl/isq_apb.v",
  "build/menhaden_isq_eco/src/rtl/isq_counters.v",
  "build/menhaden_isq_eco/src/rtl/menhaden_isq.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "menhaden_isq_tb",
  "files": [
   "build/menhaden_isq_eco/src/tb/isq_model.sv",
   "build/menhaden_isq_eco/src/tb/menhaden_isq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=apb",
   "+test=limits",
   "+test=seq_guard",
   "+test=directed",
   "+test=decide_thread +seed=4",
   "+test=sweep"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/menhaden_isq_eco/src/tb/isq_model.sv",
 "macros": [
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/menhaden_isq_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
