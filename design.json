{
  "top": "pnt",
  "files": [
    "rtl/pnt_pkg.sv",
    "rtl/pnt_sync.sv",
    "rtl/pnt_clock_gate.sv",
    "rtl/pnt_sram_32x46.sv",
    "rtl/pnt_sram_256x128.sv",
    "rtl/pnt_reset_sequencer.sv",
    "rtl/pnt_reset.sv",
    "rtl/pnt_rx_lane.sv",
    "rtl/pnt_align.sv",
    "rtl/pnt_xcorr_round.sv",
    "rtl/pnt_xcorr.sv",
    "rtl/pnt_cordic.sv",
    "rtl/pnt_smoother_multiplier.sv",
    "rtl/pnt_smoother_divider.sv",
    "rtl/pnt_smoother_filter.sv",
    "rtl/pnt_smoother.sv",
    "rtl/pnt_block_buffer.sv",
    "rtl/pnt_rotator.sv",
    "rtl/pnt_output.sv",
    "rtl/pnt_regs_commit.sv",
    "rtl/pnt_regs_status.sv",
    "rtl/pnt_regs.sv",
    "rtl/pnt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "fwd_clk0",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "fwd_clk1",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "fwd_clk2",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "fwd_clk3",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "apb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnt_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_32x46.v",
      "tb/pnt_tb_pkg.sv",
      "tb/pnt_tb_lane.sv",
      "tb/pnt_tb_apb.sv",
      "tb/pnt_tb_monitor.sv",
      "tb/pnt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=quiet",
      "+test=commit",
      "+test=saturate",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=lane_reset",
      "+test=clock_stop",
      "+test=skew",
      "+test=errors",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pnt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
