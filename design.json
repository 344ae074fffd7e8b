{
  "top": "atrato_chip",
  "files": [
    "rtl/atrato_clock_gate.sv",
    "rtl/atrato_sync.sv",
    "rtl/atrato_reset_sync.sv",
    "rtl/atrato_sram_bist.sv",
    "rtl/atrato_sram_256x32.sv",
    "rtl/atrato_sram_256x64.sv",
    "rtl/atrato_sram_256x16_2p.sv",
    "rtl/atrato_async_fifo.sv",
    "rtl/atrato_sample_fifo.sv",
    "rtl/atrato_isqrt.sv",
    "rtl/atrato_normalizer.sv",
    "rtl/atrato_screen_lane.sv",
    "rtl/atrato_dtw_lane.sv",
    "rtl/atrato_pair.sv",
    "rtl/atrato_queue.sv",
    "rtl/atrato_reporter.sv",
    "rtl/atrato_spi.sv",
    "rtl/atrato_regfile.sv",
    "rtl/atrato_mbist.sv",
    "rtl/atrato_core.sv",
    "rtl/atrato_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "if_clk",
      "period_ns": 30.3,
      "target_ns": 30.3
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "atrato_tb",
    "files": [
      "tb/atrato_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=match +then=bank_run",
      "+test=select +then=held_distance",
      "+test=screen +then=exact_copy",
      "+test=drain +then=drain_edge",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=env2",
      "+test=flat +then=shared_mask",
      "+test=overflow",
      "+test=spi +then=spi_reset",
      "+test=resets",
      "+test=irq_overrun"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/atrato_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
