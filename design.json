{
  "top": "ilkn_rx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w.sv",
    "rtl/flush_ctrl.sv",
    "rtl/rx_ingress.sv",
    "rtl/word_decoder.sv",
    "rtl/crc24_engine.sv",
    "rtl/segment_packer.sv",
    "rtl/channel_context.sv",
    "rtl/commit_fifo_wr.sv",
    "rtl/rx_pipeline.sv",
    "rtl/stats_engine.sv",
    "rtl/commit_fifo_mem.sv",
    "rtl/commit_ptr_tx.sv",
    "rtl/read_ptr_rx.sv",
    "rtl/commit_fifo_rd.sv",
    "rtl/egress.sv",
    "rtl/apb_rx_regs.sv",
    "rtl/apb_regs.sv",
    "rtl/ilkn_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rx",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
    "port": "rst_rx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilkn_rx_tb",
    "files": [
      "tb/ilkn_rx_tb_pkg.sv",
      "tb/ilkn_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_errors.hex",
      "tests/cases/protocol.hex",
      "tests/cases/two_closes.hex",
      "tests/cases/window_overflow.hex",
      "tests/cases/second_opener.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=protocol",
      "+test=overflow",
      "+test=two_closes",
      "+test=window_overflow",
      "+test=second_opener",
      "+test=protocol_random +seeds=3",
      "+test=flush_drop",
      "+test=resets",
      "+test=apb",
      "+test=apb_reset_answer,apb_reset_replay,owed_line_rate,owed_idle_groups,owed_drain_order,owed_drain_wrap,owed_bad_word,drain_example,drain_stall_gaps,drain_typical"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilkn_rx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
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
