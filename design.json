{
  "top": "ndpsync",
  "files": [
    "rtl/angle_unit.v",
    "rtl/clock_gate.v",
    "rtl/complex_mult_round.v",
    "rtl/control_regs.v",
    "rtl/core_access.v",
    "rtl/est_backend.v",
    "rtl/est_output.v",
    "rtl/grid_walker.v",
    "rtl/input_correlator.v",
    "rtl/metal_rev_bit.v",
    "rtl/pair_channel.v",
    "rtl/pass_sequencer.v",
    "rtl/phase_tracker.v",
    "rtl/phasor_gen.v",
    "rtl/phasor_unit.v",
    "rtl/ramp_estimator.v",
    "rtl/reset_sync.v",
    "rtl/signed_multiplier.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x256.v",
    "rtl/unmap_lane.v",
    "rtl/write_rotator.v",
    "rtl/ndpsync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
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
    }
  ],
  "bench": {
    "top": "ndpsync_tb",
    "files": [
      "tb/ndpsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bandwidths",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=framing",
      "+test=registers",
      "+test=ramp",
      "+test=saturation",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ndpsync_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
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
    "documents": []
  }
}
