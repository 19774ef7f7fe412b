{
  "top": "prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_filter_coefficients.sv",
    "rtl/prach.sv",
    "rtl/prach_accumulator.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_decimator.sv",
    "rtl/prach_decimator_lane.sv",
    "rtl/prach_decimator_multiplier.sv",
    "rtl/prach_detector.sv",
    "rtl/prach_detector_add.sv",
    "rtl/prach_detector_integer.sv",
    "rtl/prach_detector_lane.sv",
    "rtl/prach_detector_noise.sv",
    "rtl/prach_detector_power.sv",
    "rtl/prach_detector_profile.sv",
    "rtl/prach_detector_report.sv",
    "rtl/prach_detector_scan.sv",
    "rtl/prach_farrow.sv",
    "rtl/prach_ingress.sv",
    "rtl/prach_mixer.sv",
    "rtl/prach_regs.sv",
    "rtl/prach_reset_sync.sv",
    "rtl/prach_scheduler.sv",
    "rtl/prach_sram_128x64.sv",
    "rtl/prach_sram_256x128.sv",
    "rtl/prach_sram_256x64.sv",
    "rtl/prach_sram_64x64.sv",
    "rtl/prach_store.sv",
    "rtl/prach_sync.sv",
    "rtl/prach_transform.sv",
    "rtl/prach_transform_butterfly.sv",
    "rtl/prach_transform_delay_memory.sv",
    "rtl/prach_transform_twiddle.sv",
    "rtl/prach_transform_twiddle_table.sv",
    "rtl/prach_zc.sv",
    "rtl/prach_zc_root.sv",
    "rtl/prach_zc_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=preempt",
      "+test=fullscale",
      "+test=overrun",
      "+test=spacing +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+8",
      "+test=refused_nr",
      "+test=refused_lte",
      "+test=zero_input",
      "+test=headroom"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/prach.func.sdc"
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
