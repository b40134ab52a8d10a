{
  "top": "sw_cluster",
  "files": [
    "rtl/common/sw_pkg.sv",
    "rtl/common/sw_clock_gate.sv",
    "rtl/common/sw_sync.sv",
    "rtl/tile/sw_addr_gen.sv",
    "rtl/tile/sw_bank.sv",
    "rtl/tile/sw_buffer_fifo.sv",
    "rtl/tile/sw_input_buffer.sv",
    "rtl/tile/sw_scalar_local.sv",
    "rtl/tile/sw_sram_half.sv",
    "rtl/tile/sw_switch.sv",
    "rtl/tile/sw_tensor_buffer.sv",
    "rtl/tile/sw_tile.sv",
    "rtl/tile/sw_tile_config.sv",
    "rtl/top/sw_ahb_slave.sv",
    "rtl/top/sw_egress_adapter.sv",
    "rtl/top/sw_ingress_adapter.sv",
    "rtl/top/sw_reset_control.sv",
    "rtl/top/sw_cluster.sv"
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
      "tb/sw_ahb_master.sv",
      "tb/sw_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=routes",
      "+test=programs",
      "+test=ahb",
      "+test=backpressure +seed=1",
      "+test=random",
      "+test=r1_read_latency",
      "+test=r2_tokens",
      "+test=r4_config_reset",
      "+test=r5_fabric_reset",
      "+test=r6_start_in_reset",
      "+test=r7_bank_conflict"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sw_model.py",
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
