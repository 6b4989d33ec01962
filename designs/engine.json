{
  "top": "match_engine",
  "files": [
    "rtl/common/tme_pkg.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_march.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_cell.sv",
    "rtl/lane/lane_claims.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_list.sv",
    "rtl/lane/lane_order.sv",
    "rtl/lane/match_lane.sv",
    "rtl/engine/apb_core_port.sv",
    "rtl/engine/apb_regs.sv",
    "rtl/engine/claim_cancel.sv",
    "rtl/engine/claims_unit.sv",
    "rtl/engine/completion_unit.sv",
    "rtl/engine/descriptor_store.sv",
    "rtl/engine/dispatch_buffer.sv",
    "rtl/engine/engine_bist.sv",
    "rtl/engine/engine_reset.sv",
    "rtl/engine/header_dispatch.sv",
    "rtl/engine/host_dispatch.sv",
    "rtl/engine/lane_counters.sv",
    "rtl/engine/lane_spine.sv",
    "rtl/engine/match_engine.sv",
    "rtl/engine/oldest_header.sv",
    "rtl/engine/header_record.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tme_tb",
    "files": [
      "tb/tme_ref_model.sv",
      "tb/tme_sense_if.sv",
      "tb/tme_bench.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=throughput_bucket3",
      "+test=throughput_same_key",
      "+test=throughput_occupancy",
      "+test=virus",
      "+test=lists",
      "+test=claims",
      "+test=resets",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tme_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "match_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}