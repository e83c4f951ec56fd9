{
  "top": "bodkin_xpic",
  "files": [
    "rtl/afe_capture.sv",
    "rtl/apb_regs.sv",
    "rtl/axis_out.sv",
    "rtl/bulk_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/delay_tracker.sv",
    "rtl/fir_lane.sv",
    "rtl/frame_sequencer.sv",
    "rtl/lms_engine.sv",
    "rtl/passthrough.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/slicer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/bodkin_xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_afe",
      "period_ns": 66.667,
      "target_ns": 66.667
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bodkin_xpic_tb",
    "files": [
      "tb/bodkin_xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge16",
      "+test=converge1024",
      "+test=tracker",
      "+test=apbcoef",
      "+test=resets +seed=1 +seeds=2",
      "+test=fifo",
      "+test=delays",
      "+test=backpressure",
      "+test=limits",
      "+test=extremes",
      "+test=entering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bodkin_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/bodkin_xpic.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
