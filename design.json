{
  "top": "htt_chip",
  "files": [
    "rtl/htt_sync.sv",
    "rtl/htt_clock_gate.sv",
    "rtl/htt_clock_mux.sv",
    "rtl/htt_sram_1p.sv",
    "rtl/htt_sram_2p.sv",
    "rtl/htt_spi.sv",
    "rtl/htt_regs.sv",
    "rtl/htt_mbist.sv",
    "rtl/htt_frame.sv",
    "rtl/htt_rx.sv",
    "rtl/htt_vote.sv",
    "rtl/htt_bank.sv",
    "rtl/htt_peak.sv",
    "rtl/htt_buffer.sv",
    "rtl/htt_corridor.sv",
    "rtl/htt_tx.sv",
    "rtl/htt_core.sv",
    "rtl/htt_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "htt_tb",
    "files": [
      "tb/htt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random +case=random1",
      "+test=random +case=random2,random3",
      "+test=edges",
      "+test=peaks +case=peaks",
      "+test=tables +case=tables",
      "+test=resets",
      "+test=spi",
      "+test=markers +case=markers",
      "+test=bist",
      "+test=bist_fault +sram_fault=2c5",
      "+test=relock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htt_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
