{
  "top": "sicklebill",
  "files": [
    "rtl/sb_pkg.sv",
    "rtl/sb_ahb_slave.sv",
    "rtl/sb_bank_port.sv",
    "rtl/sb_bcast_station.sv",
    "rtl/sb_clock_gate.sv",
    "rtl/sb_core_reset.sv",
    "rtl/sb_counters.sv",
    "rtl/sb_crc32c.sv",
    "rtl/sb_drain.sv",
    "rtl/sb_drain_skid.sv",
    "rtl/sb_egress.sv",
    "rtl/sb_event_counter.sv",
    "rtl/sb_free_list.sv",
    "rtl/sb_free_ram.sv",
    "rtl/sb_hash.sv",
    "rtl/sb_ingest.sv",
    "rtl/sb_intake.sv",
    "rtl/sb_pool.sv",
    "rtl/sb_pool_bank.sv",
    "rtl/sb_refill.sv",
    "rtl/sb_regs.sv",
    "rtl/sb_reset_sync.sv",
    "rtl/sb_return_station.sv",
    "rtl/sb_row_need.sv",
    "rtl/sb_sync.sv",
    "rtl/sb_tail_pipe.sv",
    "rtl/sb_tail_ram.sv",
    "rtl/sb_tile.sv",
    "rtl/sb_tile_init.sv",
    "rtl/sb_tile_status.sv",
    "rtl/sicklebill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "sb_tb",
    "files": [
      "rtl/sb_pkg.sv",
      "rtl/sb_ahb_slave.sv",
      "rtl/sb_bank_port.sv",
      "rtl/sb_bcast_station.sv",
      "rtl/sb_clock_gate.sv",
      "rtl/sb_core_reset.sv",
      "rtl/sb_counters.sv",
      "rtl/sb_crc32c.sv",
      "rtl/sb_drain.sv",
      "rtl/sb_drain_skid.sv",
      "rtl/sb_egress.sv",
      "rtl/sb_event_counter.sv",
      "rtl/sb_free_list.sv",
      "rtl/sb_free_ram.sv",
      "rtl/sb_hash.sv",
      "rtl/sb_ingest.sv",
      "rtl/sb_intake.sv",
      "rtl/sb_pool.sv",
      "rtl/sb_pool_bank.sv",
      "rtl/sb_refill.sv",
      "rtl/sb_regs.sv",
      "rtl/sb_reset_sync.sv",
      "rtl/sb_return_station.sv",
      "rtl/sb_row_need.sv",
      "rtl/sb_sync.sv",
      "rtl/sb_tail_pipe.sv",
      "rtl/sb_tail_ram.sv",
      "rtl/sb_tile.sv",
      "rtl/sb_tile_init.sv",
      "rtl/sb_tile_status.sv",
      "rtl/sicklebill.sv",
      "tb/sb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=spread",
      "+test=hot",
      "+test=hot_order",
      "+test=tile",
      "+test=backpressure",
      "+test=refill",
      "+test=flush",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_snapshot",
      "+test=registers"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25
  },
  "spec": "doc/specification.rst",
  "model": "model/sb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "sb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sicklebill/config.mk",
    "sdc": [
      "constraints/sicklebill.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
