{
  "top": "lar_router",
  "files": [
    "rtl/lar_pkg.sv",
    "rtl/crc24_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_gray.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64_2clk.sv",
    "rtl/first_set_index.sv",
    "rtl/cdc_fifo.sv",
    "rtl/rx_framer.sv",
    "rtl/tx_framer.sv",
    "rtl/range_table.sv",
    "rtl/classifier.sv",
    "rtl/event_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/result_store.sv",
    "rtl/admission.sv",
    "rtl/reorder_window.sv",
    "rtl/tag_pool.sv",
    "rtl/engine_if.sv",
    "rtl/forward_packer.sv",
    "rtl/response_matcher.sv",
    "rtl/merge.sv",
    "rtl/core_counters.sv",
    "rtl/lar_core.sv",
    "rtl/lar_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "hclk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_up_clk",
      "period_ns": 0.6497,
      "target_ns": 0.6497
    },
    {
      "port": "rx_dn_clk",
      "period_ns": 0.6497,
      "target_ns": 0.6497
    },
    {
      "port": "tx_clk",
      "period_ns": 0.6497,
      "target_ns": 0.6497
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_up_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_dn_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lar_router_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "tb/lar_ref_model.sv",
      "tb/lar_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=xoff",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=tx_hclk",
      "+test=tags",
      "+test=engine",
      "+test=range_ahb",
      "+test=table",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lar_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lar_router_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
