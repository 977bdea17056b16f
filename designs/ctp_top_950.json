{
  "top": "ctp_top",
  "files": [
    "rtl/common/ctp_sync_2ff.sv",
    "rtl/common/ctp_reset_sync.sv",
    "rtl/common/ctp_clock_gate.sv",
    "rtl/common/ctp_mem_256x64.sv",
    "rtl/common/ctp_mem_64x28.sv",
    "rtl/common/ctp_mem_256x32.sv",
    "rtl/common/ctp_mem_128x64.sv",
    "rtl/common/ctp_march.sv",
    "rtl/slice/ctp_req_port.sv",
    "rtl/slice/ctp_tag_cache.sv",
    "rtl/slice/ctp_miss_table.sv",
    "rtl/slice/ctp_fill_port.sv",
    "rtl/slice/ctp_sampler.sv",
    "rtl/slice/ctp_counter_table.sv",
    "rtl/slice/ctp_ranker.sv",
    "rtl/slice/ctp_prefetch_issue.sv",
    "rtl/slice/ctp_slice_bist.sv",
    "rtl/slice/ctp_slice.sv",
    "rtl/top/ctp_onehot_encode.sv",
    "rtl/top/ctp_round_robin.sv",
    "rtl/top/ctp_miss_queue.sv",
    "rtl/top/ctp_prefetch_queue.sv",
    "rtl/top/ctp_miss_receiver.sv",
    "rtl/top/ctp_miss_arbiter.sv",
    "rtl/top/ctp_miss_entries.sv",
    "rtl/top/ctp_prefetch_filter.sv",
    "rtl/top/ctp_fabric_port.sv",
    "rtl/top/ctp_fill_buffer.sv",
    "rtl/top/ctp_fill_bus.sv",
    "rtl/top/ctp_walker.sv",
    "rtl/top/ctp_apb_bridge.sv",
    "rtl/top/ctp_regfile.sv",
    "rtl/top/ctp_bist_ctrl.sv",
    "rtl/top/ctp_tap.sv",
    "rtl/top/ctp_reset_ctrl.sv",
    "rtl/top/ctp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctp_tb",
    "files": [
      "tb/ctp_ref_model.sv",
      "tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=1.052",
      "+test=random +seed=1 +period_ns=1.052",
      "+test=random +seed=7 +period_ns=1.052",
      "+test=reset_core +period_ns=1.052",
      "+test=reset_apb +period_ns=1.052",
      "+test=reset_jtag +period_ns=1.052",
      "+test=reset_all +period_ns=1.052",
      "+test=bist +period_ns=1.052",
      "+test=bist +macro_fault=fakeram7_256x32 +period_ns=1.052",
      "+test=apb +period_ns=1.052",
      "+test=prefetch_flood +period_ns=1.052",
      "+test=dr_cases +period_ns=1.052"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "ctp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ctp_top/func_950.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
