{
  "top": "rfc_top",
  "files": [
    "build/rfc_top_eco1/src/rtl/rfc_pkg.sv",
    "build/rfc_top_eco1/src/rtl/admission.sv",
    "build/rfc_top_eco1/src/rtl/bitplane_encoder.sv",
    "build/rfc_top_eco1/src/rtl/clock_gate.sv",
    "build/rfc_top_eco1/src/rtl/csr_bridge.sv",
    "build/rfc_top_eco1/src/rtl/csr_file.sv",
    "build/rfc_top_eco1/src/rtl/forward_transform.sv",
    "build/rfc_top_eco1/src/rtl/line_buffer.sv",
    "build/rfc_top_eco1/src/rtl/packer.sv",
    "build/rfc_top_eco1/src/rtl/pin_station.sv",
    "build/rfc_top_eco1/src/rtl/read_tracker.sv",
    "build/rfc_top_eco1/src/rtl/reorder_buffer.sv",
    "build/rfc_top_eco1/src/rtl/reset_sync.sv",
    "build/rfc_top_eco1/src/rtl/rfc_slice.sv",
    "build/rfc_top_eco1/src/rtl/rfc_top.sv",
    "build/rfc_top_eco1/src/rtl/segment_decoder.sv",
    "build/rfc_top_eco1/src/rtl/selector.sv",
    "build/rfc_top_eco1/src/rtl/sensor_interface.sv",
    "build/rfc_top_eco1/src/rtl/skid_buffer.sv",
    "build/rfc_top_eco1/src/rtl/sram_128x64_2p.sv",
    "build/rfc_top_eco1/src/rtl/sram_256x64.sv",
    "build/rfc_top_eco1/src/rtl/sync_cell.sv",
    "build/rfc_top_eco1/src/rtl/thermal_droop_sensor.sv",
    "build/rfc_top_eco1/src/rtl/trial_encoder.sv",
    "build/rfc_top_eco1/src/rtl/write_queue.sv"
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
      "build/rfc_top_eco1/src/tb/sensor_stimulus_pkg.sv",
      "build/rfc_top_eco1/src/tb/slice_agent.sv",
      "build/rfc_top_eco1/src/tb/register_master.sv",
      "build/rfc_top_eco1/src/tb/rfc_top_tb.sv"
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
      "+test=reset_reg,reset_sensor",
      "+test=csr",
      "+test=framing",
      "+test=decode",
      "+test=scan",
      "+test=over_temperature"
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
