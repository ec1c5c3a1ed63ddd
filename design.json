{
  "top": "frp",
  "files": [
    "rtl/frp_pkg.sv",
    "rtl/frp_sync.sv",
    "rtl/frp_clock_mux.sv",
    "rtl/frp_clock_gate.sv",
    "rtl/frp_sram_128x64.sv",
    "rtl/frp_lane_rx.sv",
    "rtl/frp_align.sv",
    "rtl/frp_vc_tracker.sv",
    "rtl/frp_completion_queue.sv",
    "rtl/frp_reassembly_buffer.sv",
    "rtl/frp_reader.sv",
    "rtl/frp_header_decoder.sv",
    "rtl/frp_filter.sv",
    "rtl/frp_config.sv",
    "rtl/frp_trace_packer.sv",
    "rtl/frp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rx_clk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk3", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "frp_tb",
    "files": ["sim/fakeregfile_128x64.sv", "tb/frp_tb_pkg.sv", "tb/frp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1",
                 "+test=capacity +seed=2",
                 "+test=training +seed=3",
                 "+test=core_reset +seed=4",
                 "+test=link_reset +seed=5",
                 "+test=drops +seed=6",
                 "+test=queue_bound +seed=7",
                 "+test=config +seed=8",
                 "+test=back_to_back +seed=9",
                 "+test=ready_toggle +seed=10",
                 "+test=trigger_latency +seed=11",
                 "+test=scan_clock +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/frp_tb_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/frp_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Cache Design Trade-offs for Power and Performance Optimization"]}
}
