{
  "top": "sw_cluster",
  "files": [
    "build/sw_cluster_eco/src/rtl/common/sw_pkg.sv",
    "build/sw_cluster_eco/src/rtl/common/sw_clock_gate.sv",
    "build/sw_cluster_eco/src/rtl/common/sw_sync.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_addr_gen.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_bank.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_buffer_fifo.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_input_buffer.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_scalar_local.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_sram_half.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_switch.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_tensor_buffer.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_tile.sv",
    "build/sw_cluster_eco/src/rtl/tile/sw_tile_config.sv",
    "build/sw_cluster_eco/src/rtl/top/sw_ahb_slave.sv",
    "build/sw_cluster_eco/src/rtl/top/sw_egress_adapter.sv",
    "build/sw_cluster_eco/src/rtl/top/sw_ingress_adapter.sv",
    "build/sw_cluster_eco/src/rtl/top/sw_reset_control.sv",
    "build/sw_cluster_eco/src/rtl/top/sw_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "sw_cluster_tb",
    "files": [
      "build/sw_cluster_eco/src/tb/sw_ahb_master.sv",
      "build/sw_cluster_eco/src/tb/sw_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sw_cluster_eco/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=routes",
      "+test=programs",
      "+test=ahb",
      "+test=backpressure +seed=1",
      "+test=r1_read_latency",
      "+test=r2_tokens",
      "+test=r4_config_reset",
      "+test=r5_fabric_reset",
      "+test=r6_start_in_reset",
      "+test=r7_bank_conflict",
      "+test=ident"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/sw_cluster_eco/src/model/sw_model.py",
  "macros": [
    "sw_tile",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sw_cluster/config.mk",
    "sdc": [
      "constraints/sw_cluster.sdc"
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
