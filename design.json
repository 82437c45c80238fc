{
  "top": "southerly_iwf",
  "files": [
    "rtl/southerly_iwf.v",
    "rtl/iwf_core.v",
    "rtl/bank_arbiter.v",
    "rtl/buffer_manager.v",
    "rtl/cell_rx_port.v",
    "rtl/cell_tx_port.v",
    "rtl/chain_reader.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/crc32_64.v",
    "rtl/desc_queue.v",
    "rtl/event_sync.v",
    "rtl/fifo_write_buffer.v",
    "rtl/frame_egress.v",
    "rtl/frame_ingress.v",
    "rtl/frame_rx_port.v",
    "rtl/frame_tx_port.v",
    "rtl/mbist.v",
    "rtl/policer.v",
    "rtl/reassembler.v",
    "rtl/reset_ctrl.v",
    "rtl/segmenter.v",
    "rtl/spi_regs.v",
    "rtl/sram_1p.v",
    "rtl/sram_2p.v",
    "rtl/stage_fifo.v",
    "rtl/sync_2ff.v",
    "rtl/sync_word.v",
    "rtl/table_arbiter.v",
    "rtl/test_mux.v",
    "rtl/translator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "if_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "southerly_iwf_tb",
    "files": [
      "tb/southerly_iwf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=translate",
      "+test=police",
      "+test=errors",
      "+test=utopia",
      "+test=spi",
      "+test=bist",
      "+test=resets",
      "+test=quota",
      "+test=close",
      "+test=overlong",
      "+test=paced"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iwf_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}