{
 "top": "rsf_fabric",
 "files": [
  "rtl/rsf_pkg.sv",
  "rtl/rsf_clock_gate.sv",
  "rtl/rsf_queue_ram.sv",
  "rtl/rsf_ram_fifo.sv",
  "rtl/rsf_two_entry_buffer.sv",
  "rtl/rsf_request_queue.sv",
  "rtl/rsf_response_queue.sv",
  "rtl/rsf_scoreboard.sv",
  "rtl/rsf_reservation.sv",
  "rtl/rsf_lane.sv",
  "rtl/rsf_station_config.sv",
  "rtl/rsf_engine_if.sv",
  "rtl/rsf_desc_pipe.sv",
  "rtl/rsf_station.sv",
  "rtl/rsf_end_fairness.sv",
  "rtl/rsf_end_lane.sv",
  "rtl/rsf_end_request_queue.sv",
  "rtl/rsf_end_response_queue.sv",
  "rtl/rsf_end_shaping.sv",
  "rtl/rsf_end_station.sv",
  "rtl/rsf_reset_pipe.sv",
  "rtl/rsf_fabric.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.84,
   "target_ns": 0.84
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rsf_fabric_tb",
  "files": [
   "model/rsf_reference_pkg.sv",
   "tb/rsf_engine_pkg.sv",
   "tb/rsf_coprocessor_pkg.sv",
   "tb/rsf_checker_pkg.sv",
   "tb/rsf_fabric_tb.sv"
  ],
  "inc": [
   "tb",
   "model"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=shaped_latency",
   "+test=reset",
   "+test=position_write",
   "+test=illegal",
   "+test=stall_cap",
   "+test=starve",
   "+test=flood",
   "+test=out_of_order +seed=1",
   "+test=out_of_order +seed=2",
   "+test=fairness"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rsf_reference_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "rsf_station"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/fabric.mk",
  "sdc": [
   "constraints/rsf_fabric.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
