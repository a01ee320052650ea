{
  "top": "ord_tile",
  "files": [
    "build/eco/src/rtl/ord_sync.v",
    "build/eco/src/rtl/ord_clock_gate.v",
    "build/eco/src/rtl/ord_head_add.v",
    "build/eco/src/rtl/ord_bank.v",
    "build/eco/src/rtl/ord_lane.v",
    "build/eco/src/rtl/ord_cpl_in.v",
    "build/eco/src/rtl/ord_desc_queue.v",
    "build/eco/src/rtl/ord_ring_node.v",
    "build/eco/src/rtl/ord_tile_regs.v",
    "build/eco/src/rtl/ord_tile.v"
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
      "build/eco/src/rtl/ord_relay.v",
      "build/eco/src/rtl/ord_merge.v",
      "build/eco/src/rtl/ord_alloc.v",
      "build/eco/src/rtl/ord_origin.v",
      "build/eco/src/rtl/ord_top_regs.v",
      "build/eco/src/rtl/ord_ring_master.v",
      "build/eco/src/rtl/ord_reset.v",
      "rtl/paonia_ord.v",
      "build/eco/src/model/ord_ref_model.sv",
      "build/eco/src/tb/paonia_ord_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=two_tiles +seed=3 +then=last_drop_traffic",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5 +then=workload_apart",
      "+test=reset_both +seed=6",
      "+test=window +seed=7 +then=last_drop_reset",
      "+test=backpressure +seed=8",
      "+test=reverse +seed=9",
      "+test=parity +seed=10 +then=last_drop",
      "+test=completions +seed=11",
      "+test=ring +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ord_ref_model.sv",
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
