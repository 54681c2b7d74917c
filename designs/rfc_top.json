{
  "top": "rfc_top",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/admission.sv",
    "rtl/bitplane_encoder.sv",
    "rtl/clock_gate.sv",
    "rtl/csr_bridge.sv",
    "rtl/csr_file.sv",
    "rtl/forward_transform.sv",
    "rtl/line_buffer.sv",
    "rtl/packer.sv",
    "rtl/pin_station.sv",
    "rtl/read_tracker.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/rfc_slice.sv",
    "rtl/rfc_top.sv",
    "rtl/segment_decoder.sv",
    "rtl/selector.sv",
    "rtl/sensor_interface.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/thermal_droop_sensor.sv",
    "rtl/trial_encoder.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "sensor_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfc_top_tb",
    "files": [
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
    "rfc_slice",
    "thermal_droop_sensor",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "flow/constraints/rfc_top_func.sdc"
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
