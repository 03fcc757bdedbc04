{
  "top": "ilkn_rx",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_1r1w.sv",
    "build/eco/src/rtl/flush_ctrl.sv",
    "build/eco/src/rtl/rx_ingress.sv",
    "build/eco/src/rtl/word_decoder.sv",
    "build/eco/src/rtl/crc24_engine.sv",
    "build/eco/src/rtl/segment_packer.sv",
    "build/eco/src/rtl/channel_context.sv",
    "build/eco/src/rtl/commit_fifo_wr.sv",
    "build/eco/src/rtl/rx_pipeline.sv",
    "build/eco/src/rtl/stats_engine.sv",
    "build/eco/src/rtl/commit_fifo_mem.sv",
    "build/eco/src/rtl/commit_ptr_tx.sv",
    "build/eco/src/rtl/read_ptr_rx.sv",
    "build/eco/src/rtl/commit_fifo_rd.sv",
    "build/eco/src/rtl/egress.sv",
    "build/eco/src/rtl/apb_rx_regs.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/ilkn_rx.sv"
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
      "build/eco/src/tb/ilkn_rx_tb_pkg.sv",
      "build/eco/src/tb/ilkn_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/crc_errors.hex",
      "build/eco/src/tests/cases/protocol.hex",
      "build/eco/src/tests/cases/two_closes.hex",
      "build/eco/src/tests/cases/window_overflow.hex",
      "build/eco/src/tests/cases/second_opener.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/eco/src/tests/cases",
      "+test=crc_errors +case_dir=build/eco/src/tests/cases",
      "+test=protocol +case_dir=build/eco/src/tests/cases",
      "+test=overflow +case_dir=build/eco/src/tests/cases",
      "+test=two_closes +case_dir=build/eco/src/tests/cases",
      "+test=window_overflow +case_dir=build/eco/src/tests/cases",
      "+test=second_opener +case_dir=build/eco/src/tests/cases",
      "+test=protocol_random +seeds=3 +case_dir=build/eco/src/tests/cases",
      "+test=flush_drop +case_dir=build/eco/src/tests/cases",
      "+test=resets +case_dir=build/eco/src/tests/cases",
      "+test=apb +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ilkn_rx_model.py",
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
