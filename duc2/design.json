{
  "top": "duc",
  "files": [
    "rtl/duc_pkg.sv",
    "duc2/rtl/duc.sv",
    "rtl/duc_accum.sv",
    "rtl/duc_accum_divide.sv",
    "rtl/duc_clock_gate.sv",
    "duc2/rtl/duc_clock_switch.sv",
    "rtl/duc_cmul.sv",
    "rtl/duc_cmul_tree.sv",
    "rtl/duc_ctrl.sv",
    "rtl/duc_ctrl_counter.sv",
    "rtl/duc_drain.sv",
    "rtl/duc_fft.sv",
    "rtl/duc_fft_adder.sv",
    "rtl/duc_fft_bf2i.sv",
    "rtl/duc_fft_bf2ii.sv",
    "duc2/rtl/duc_loader.sv",
    "rtl/duc_readout.sv",
    "duc2/rtl/duc_regs.sv",
    "rtl/duc_reset_sync.sv",
    "duc2/rtl/duc_sched.sv",
    "rtl/duc_sched_engine.sv",
    "rtl/duc_sched_pair.sv",
    "rtl/duc_sched_timing.sv",
    "rtl/duc_sram.sv",
    "rtl/duc_sync.sv",
    "rtl/duc_twiddle_fine.sv",
    "rtl/duc_twiddle_interpass.sv",
    "rtl/duc_twiddle_w64.sv",
    "rtl/duc_window.sv",
    "rtl/duc_window_product.sv",
    "rtl/duc_window_ramp.sv",
    "rtl/duc_window_ramp_table.sv",
    "rtl/duc_window_step_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_w",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "core_n",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "smp_w",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "smp_n",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duc_tb",
    "files": [
      "tb/duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=four30",
      "+test=switch",
      "+test=reset",
      "+test=hreset",
      "+test=settings",
      "+test=split",
      "+test=wide_w",
      "+test=wide_n",
      "+test=restart",
      "+test=counts"
    ]
  },
  "spec": "doc/staging.rst",
  "model": "model/duc_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_w.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
