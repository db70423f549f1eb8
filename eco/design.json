{
  "top": "channel_pyramid",
  "files": [
    "build/eco1/patched/rtl/sram_512x32.sv",
    "build/eco1/patched/rtl/clock_gate.sv",
    "build/eco1/patched/rtl/bit_synchronizer.sv",
    "build/eco1/patched/rtl/reset_synchronizer.sv",
    "build/eco1/patched/rtl/pixel_input_slice.sv",
    "build/eco1/patched/rtl/integer_sqrt.sv",
    "build/eco1/patched/rtl/pixel_gradient.sv",
    "build/eco1/patched/rtl/pixel_front_end.sv",
    "build/eco1/patched/rtl/line_buffer.sv",
    "build/eco1/patched/rtl/vertical_aggregate.sv",
    "build/eco1/patched/rtl/tile_store.sv",
    "build/eco1/patched/rtl/gather_scheduler.sv",
    "build/eco1/patched/rtl/resample_half.sv",
    "build/eco1/patched/rtl/resample_lane.sv",
    "build/eco1/patched/rtl/output_merge.sv",
    "build/eco1/patched/rtl/gain_table.sv",
    "build/eco1/patched/rtl/config_crossing.sv",
    "build/eco1/patched/rtl/ring_interface.sv",
    "build/eco1/patched/rtl/channel_pyramid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "channel_pyramid_tb",
    "files": [
      "tb/channel_pyramid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=geometry",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_registers",
      "+test=gains +seed=3",
      "+test=malformed +seed=5",
      "+test=backpressure +seed=11",
      "+test=lane_refusal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pyramid_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
