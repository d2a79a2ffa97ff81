{
  "top": "ptw",
  "files": [
    "rtl/common/ptw_pkg.sv",
    "rtl/bank/ptw_lookup_pkg.sv",
    "rtl/walk/ptw_walk_pkg.sv",
    "rtl/bank/ptw_bank_rewrite.sv",
    "rtl/bank/ptw_hit_select.sv",
    "rtl/bank/ptw_range_bank.sv",
    "rtl/bank/ptw_stage_reg.sv",
    "rtl/bank/ptw_way_compare.sv",
    "rtl/common/ptw_clock_gate.sv",
    "rtl/common/ptw_reset_sync.sv",
    "rtl/common/ptw_sram_256x64.sv",
    "rtl/common/ptw_sram_64x256.sv",
    "rtl/common/ptw_sync.sv",
    "rtl/port/ptw_lookup_port.sv",
    "rtl/ring/ptw_register_block.sv",
    "rtl/ring/ptw_ring_node.sv",
    "rtl/ring/ptw_ring_regs.sv",
    "rtl/walk/ptw_maint_link.sv",
    "rtl/walk/ptw_maint_sequencer.sv",
    "rtl/walk/ptw_read_link.sv",
    "rtl/walk/ptw_walk_arbiter.sv",
    "rtl/walk/ptw_walk_cache.sv",
    "rtl/walk/ptw_walk_context.sv",
    "rtl/walk/ptw_walk_order.sv",
    "rtl/walk/ptw_walk_unit.sv",
    "rtl/xbar/ptw_admission_queue.sv",
    "rtl/xbar/ptw_bank_xbar.sv",
    "rtl/xbar/ptw_host_arbiter.sv",
    "rtl/xbar/ptw_request_xbar.sv",
    "rtl/xbar/ptw_response_xbar.sv",
    "rtl/xbar/ptw_retry_flags.sv",
    "rtl/xbar/ptw_round_robin.sv",
    "rtl/xbar/ptw_slot_phase.sv",
    "rtl/ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptw_tb",
    "files": [
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_ref_model.sv",
      "tb/ptw_core_model.sv",
      "tb/ptw_scoreboard.sv",
      "tb/ptw_l2_model.sv",
      "tb/ptw_maint_agent.sv",
      "tb/ptw_ring_master.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=maint",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ptw_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ptw_func.sdc"
    ]
  },
  "goal": {
    "figure": "nested_hits_per_kcycle",
    "claimed": 4000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
