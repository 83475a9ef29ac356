{
  "top": "post_engine",
  "files": [
    "rtl/common/visalia_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/post_engine/post_bank_queues.sv",
    "rtl/post_engine/post_data_register.sv",
    "rtl/post_engine/post_engine.sv",
    "rtl/post_engine/post_queue_state.sv",
    "rtl/post_engine/post_round_robin.sv",
    "rtl/post_engine/post_skid_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "visalia_tb",
    "files": [
      "rtl/common/line_sram.sv",
      "rtl/common/regfile_32x46.sv",
      "rtl/common/regfile_64x64.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/home_bank/bank_input_queue.sv",
      "rtl/home_bank/bank_priority_tree.sv",
      "rtl/home_bank/bank_pulse_backlog.sv",
      "rtl/home_bank/bank_read_tracker.sv",
      "rtl/home_bank/bank_return_buffer.sv",
      "rtl/home_bank/bank_snoop_scan.sv",
      "rtl/home_bank/home_bank.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/bridge_core.sv",
      "rtl/top/bridge_hclk.sv",
      "rtl/top/comp_response.sv",
      "rtl/top/core_registers.sv",
      "rtl/top/drop_counter.sv",
      "rtl/top/flop_fifo.sv",
      "rtl/top/request_dispatch.sv",
      "rtl/top/response_dispatch.sv",
      "rtl/top/return_arbiter.sv",
      "rtl/top/return_merge.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/rx_credit_grant.sv",
      "rtl/top/snoop_merge.sv",
      "rtl/top/tx_credit_counter.sv",
      "rtl/top/txdat_register.sv",
      "rtl/top/visalia_cq.sv",
      "model/reference/visalia_ref_pkg.sv",
      "tb/visalia_tb_pkg.sv",
      "tb/visalia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_post",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=limits",
      "+test=errors",
      "+test=review",
      "+test=cases",
      "+test=tables",
      "+test=posts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/visalia_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "sdc/post_engine.func.sdc"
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
