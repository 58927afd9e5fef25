{
  "top": "pcv_cluster",
  "files": [
    "rtl/pcv_pkg.sv",
    "rtl/pcv_sync.sv",
    "rtl/pcv_clock_gate.sv",
    "rtl/pcv_table_ram.sv",
    "rtl/pcv_context_ram.sv",
    "rtl/pcv_chan_flags.sv",
    "rtl/pcv_csa_reduce.sv",
    "rtl/pcv_lane.sv",
    "rtl/pcv_partition.sv",
    "rtl/pcv_reset_sync.sv",
    "rtl/pcv_ahb_slave.sv",
    "rtl/pcv_bcast.sv",
    "rtl/pcv_cfg_chain.sv",
    "rtl/pcv_stat_chain.sv",
    "rtl/pcv_counters.sv",
    "rtl/pcv_count_read.sv",
    "rtl/pcv_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "pcv_cluster_tb",
    "files": ["model/pcv_model.sv", "tb/pcv_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=broadcast",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=counters",
      "+test=lane_corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcv_model.sv",
  "macros": ["pcv_partition", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster/config.mk", "sdc": ["constraints/cluster_flow.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
