{
  "top": "ilkn_rx_fifo32",
  "files": [
    "build/fifo32/src/rtl/clock_gate.sv",
    "build/fifo32/src/rtl/clock_mux.sv",
    "build/fifo32/src/rtl/sync_cell.sv",
    "build/fifo32/src/rtl/reset_sync.sv",
    "build/fifo32/src/rtl/sram_1r1w.sv",
    "build/fifo32/src/rtl/flush_ctrl.sv",
    "build/fifo32/src/rtl/rx_ingress.sv",
    "build/fifo32/src/rtl/word_decoder.sv",
    "build/fifo32/src/rtl/crc24_engine.sv",
    "build/fifo32/src/rtl/segment_packer.sv",
    "build/fifo32/src/rtl/channel_context.sv",
    "build/fifo32/src/rtl/commit_fifo_wr.sv",
    "build/fifo32/src/rtl/rx_pipeline.sv",
    "build/fifo32/src/rtl/stats_engine.sv",
    "build/fifo32/src/rtl/commit_fifo_mem.sv",
    "build/fifo32/src/rtl/commit_ptr_tx.sv",
    "build/fifo32/src/rtl/read_ptr_rx.sv",
    "build/fifo32/src/rtl/commit_fifo_rd.sv",
    "build/fifo32/src/rtl/egress.sv",
    "build/fifo32/src/rtl/apb_rx_regs.sv",
    "build/fifo32/src/rtl/apb_regs.sv",
    "build/fifo32/src/rtl/ilkn_rx.sv"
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
      "build/fifo32/src/tb/ilkn_rx_tb_pkg.sv",
      "build/fifo32/src/tb/ilkn_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fifo32/src/tests/cases/crc_errors.hex",
      "build/fifo32/src/tests/cases/protocol.hex",
      "build/fifo32/src/tests/cases/two_closes.hex",
      "build/fifo32/src/tests/cases/window_overflow.hex",
      "build/fifo32/src/tests/cases/second_opener.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/fifo32/src/tests/cases",
      "+test=crc_errors +case_dir=build/fifo32/src/tests/cases",
      "+test=protocol +case_dir=build/fifo32/src/tests/cases",
      "+test=overflow +case_dir=build/fifo32/src/tests/cases",
      "+test=two_closes +case_dir=build/fifo32/src/tests/cases",
      "+test=window_overflow +case_dir=build/fifo32/src/tests/cases",
      "+test=second_opener +case_dir=build/fifo32/src/tests/cases",
      "+test=protocol_random +seeds=3 +case_dir=build/fifo32/src/tests/cases",
      "+test=flush_drop +case_dir=build/fifo32/src/tests/cases",
      "+test=resets +case_dir=build/fifo32/src/tests/cases",
      "+test=apb +case_dir=build/fifo32/src/tests/cases",
      "+test=high_water,threshold_top,fill_drops,pointer_wrap,owed_limit,apb_reset_answer,apb_reset_replay,owed_line_rate,owed_idle_groups,owed_drain_order,owed_drain_wrap,drain_example,drain_stall_gaps,drain_typical +case_dir=build/fifo32/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fifo32/src/model/ilkn_rx_model.py",
  "macros": [
    "fakeregfile_32x46",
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
