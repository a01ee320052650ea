{
  "top": "ord_tile",
  "files": [
    "rtl/ord_sync.v",
    "rtl/ord_clock_gate.v",
    "rtl/ord_head_add.v",
    "rtl/ord_bank.v",
    "rtl/ord_lane.v",
    "rtl/ord_cpl_in.v",
    "rtl/ord_desc_queue.v",
    "rtl/ord_ring_node.v",
    "rtl/ord_tile_regs.v",
    "rtl/ord_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "paonia_ord_tb",
    "files": [
      "rtl/ord_relay.v",
      "rtl/ord_merge.v",
      "rtl/ord_alloc.v",
      "rtl/ord_origin.v",
      "rtl/ord_top_regs.v",
      "rtl/ord_ring_master.v",
      "rtl/ord_reset.v",
      "rtl/paonia_ord.v",
      "model/ord_ref_model.sv",
      "tb/paonia_ord_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=two_tiles +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6",
      "+test=window +seed=7",
      "+test=backpressure +seed=8",
      "+test=reverse +seed=9",
      "+test=parity +seed=10",
      "+test=completions +seed=11",
      "+test=ring +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ord_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ord_tile_func.sdc"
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
