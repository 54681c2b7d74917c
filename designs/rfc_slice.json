{
  "top": "rfc_slice",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/rfc_slice.sv",
    "rtl/bitplane_encoder.sv",
    "rtl/clock_gate.sv",
    "rtl/forward_transform.sv",
    "rtl/line_buffer.sv",
    "rtl/packer.sv",
    "rtl/read_tracker.sv",
    "rtl/reorder_buffer.sv",
    "rtl/segment_decoder.sv",
    "rtl/selector.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/sram_256x64.sv",
    "rtl/trial_encoder.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfc_top_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/admission.sv",
      "rtl/csr_bridge.sv",
      "rtl/csr_file.sv",
      "rtl/pin_station.sv",
      "rtl/reset_sync.sv",
      "rtl/rfc_top.sv",
      "rtl/sensor_interface.sv",
      "rtl/sync_cell.sv",
      "rtl/thermal_droop_sensor.sv",
      "tb/sensor_stimulus_pkg.sv",
      "tb/slice_agent.sv",
      "tb/register_master.sv",
      "tb/rfc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alarm",
      "+test=backpressure",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_sensor",
      "+test=csr",
      "+test=framing",
      "+test=decode",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/rfc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Predefined Bit-Plane Comparison Coding for Mobile Video Applications"
    ]
  }
}
