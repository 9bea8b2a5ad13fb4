{
  "top": "goldfinch",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sram_tp_64x64.sv",
    "rtl/common/sram_tp_32x46.sv",
    "rtl/common/fft_round.sv",
    "rtl/common/fft_cmul.sv",
    "rtl/common/fft_twiddle.sv",
    "rtl/common/fft_w8.sv",
    "rtl/common/fft_stage.sv",
    "rtl/tile/os_window.sv",
    "rtl/tile/rank_select.sv",
    "rtl/tile/cfar_lane.sv",
    "rtl/tile/map_buffer.sv",
    "rtl/tile/magnitude.sv",
    "rtl/tile/doppler_fft.sv",
    "rtl/tile/corner_turn.sv",
    "rtl/tile/clutter_filter.sv",
    "rtl/tile/bank_tile.sv",
    "rtl/xform/ingress_skid.sv",
    "rtl/xform/recip_mult.sv",
    "rtl/xform/range_fft.sv",
    "rtl/xform/range_xform.sv",
    "rtl/top/flop_fifo.sv",
    "rtl/top/word_sync.sv",
    "rtl/top/cfg_sync.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/core_counters.sv",
    "rtl/top/frame_seq.sv",
    "rtl/top/range_dist.sv",
    "rtl/top/map_xbar.sv",
    "rtl/top/report_fifo.sv",
    "rtl/top/report_merge.sv",
    "rtl/top/goldfinch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "goldfinch_tb",
    "files": [
      "tb/goldfinch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=targets",
      "+test=malformed",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stall",
      "+test=storm",
      "+test=config_change",
      "+test=clear",
      "+test=edge_rank",
      "+test=ahb",
      "+test=single"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/goldfinch/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "bank_tile",
    "range_xform"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/goldfinch.func.sdc",
      "constraints/goldfinch.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
