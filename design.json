{
  "top": "qps",
  "files": [
    "rtl/qps_sram_64x21.v",
    "rtl/qps_sram_64x256.v",
    "rtl/qps_sram_256x64.v",
    "rtl/qps_sram_128x64.v",
    "rtl/qps_clock_gate.v",
    "rtl/qps_sync.v",
    "rtl/qps_reset_sync.v",
    "rtl/qps_db_merge.v",
    "rtl/qps_ready_tree.v",
    "rtl/qps_ctx_update.v",
    "rtl/qps_ctx_cache.v",
    "rtl/qps_wqe_fetch.v",
    "rtl/qps_wqe_stage.v",
    "rtl/qps_eq_engine.v",
    "rtl/qps_cmp_engine.v",
    "rtl/qps_evt_timer.v",
    "rtl/qps_cfg_decode.v",
    "rtl/qps_host_write.v",
    "rtl/qps.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tmr_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tmr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qps_tb",
    "files": [
      "model/qps_ref.sv",
      "tb/qps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=backpressure",
      "+test=config",
      "+test=rst_clk",
      "+test=rst_tmr",
      "+test=ready_race",
      "+test=collide",
      "+test=moderation",
      "+test=fetch_race",
      "+test=wb_overtake,wb_order,evict_hit,rewind_credit,event_storm,hw_slow,arm_macro,paired_cq,one_macro,cq_rows,rf_bypass,cq_set_meet,arm_after_miss,miss_in_flight,set_fill,idle_credit,clears,row_changes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qps_ref.sv",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wqes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
