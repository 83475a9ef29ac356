{
  "top": "visalia_cq",
  "files": [
    "build/c0/src/rtl/common/visalia_pkg.sv",
    "build/c0/src/rtl/common/clock_gate.sv",
    "build/c0/src/rtl/common/line_sram.sv",
    "build/c0/src/rtl/common/regfile_128x64.sv",
    "build/c0/src/rtl/common/regfile_32x46.sv",
    "build/c0/src/rtl/common/regfile_64x64.sv",
    "build/c0/src/rtl/common/reset_sync.sv",
    "build/c0/src/rtl/common/sync_2ff.sv",
    "build/c0/src/rtl/home_bank/bank_input_queue.sv",
    "build/c0/src/rtl/home_bank/bank_priority_tree.sv",
    "build/c0/src/rtl/home_bank/bank_pulse_backlog.sv",
    "build/c0/src/rtl/home_bank/bank_read_tracker.sv",
    "build/c0/src/rtl/home_bank/bank_return_buffer.sv",
    "build/c0/src/rtl/home_bank/bank_snoop_scan.sv",
    "build/c0/src/rtl/home_bank/bank_stale_lines.sv",
    "build/c0/src/rtl/home_bank/home_bank.sv",
    "build/c0/src/rtl/post_engine/post_bank_queues.sv",
    "build/c0/src/rtl/post_engine/post_data_register.sv",
    "build/c0/src/rtl/post_engine/post_engine.sv",
    "build/c0/src/rtl/post_engine/post_queue_state.sv",
    "build/c0/src/rtl/post_engine/post_round_robin.sv",
    "build/c0/src/rtl/post_engine/post_skid_buffer.sv",
    "build/c0/src/rtl/top/ahb_slave.sv",
    "build/c0/src/rtl/top/bridge_core.sv",
    "build/c0/src/rtl/top/bridge_hclk.sv",
    "build/c0/src/rtl/top/comp_response.sv",
    "build/c0/src/rtl/top/core_registers.sv",
    "build/c0/src/rtl/top/drop_counter.sv",
    "build/c0/src/rtl/top/flop_fifo.sv",
    "build/c0/src/rtl/top/request_dispatch.sv",
    "build/c0/src/rtl/top/response_dispatch.sv",
    "build/c0/src/rtl/top/return_arbiter.sv",
    "build/c0/src/rtl/top/return_merge.sv",
    "build/c0/src/rtl/top/round_robin_arbiter.sv",
    "build/c0/src/rtl/top/rx_credit_grant.sv",
    "build/c0/src/rtl/top/snoop_merge.sv",
    "build/c0/src/rtl/top/tx_credit_counter.sv",
    "build/c0/src/rtl/top/txdat_register.sv",
    "build/c0/src/rtl/top/visalia_cq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "visalia_tb",
    "files": [
      "build/c0/src/model/reference/visalia_ref_pkg.sv",
      "build/c0/src/tb/visalia_tb_pkg.sv",
      "build/c0/src/tb/visalia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +stepping=c0",
      "+test=workload +stepping=c0",
      "+test=random +seed=1 +stepping=c0",
      "+test=random +seed=2 +stepping=c0",
      "+test=reset_core +stepping=c0",
      "+test=reset_ahb +stepping=c0",
      "+test=limits +stepping=c0",
      "+test=errors +stepping=c0",
      "+test=review +stepping=c0",
      "+test=cases +stepping=c0",
      "+test=tables +stepping=c0",
      "+test=posts +stepping=c0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/c0/src/model/reference/visalia_ref_pkg.sv",
  "macros": [
    "home_bank",
    "post_engine",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "sdc/visalia_cq.func.sdc"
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
