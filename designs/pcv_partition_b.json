{
  "top": "pcv_partition",
  "files": [
    "rtl/pcv_pkg.sv",
    "rtl/pcv_clock_gate.sv",
    "rtl/pcv_table_ram.sv",
    "rtl/pcv_context_ram.sv",
    "rtl/pcv_chan_flags.sv",
    "rtl/pcv_csa_reduce.sv",
    "rtl/pcv_lane.sv",
    "rtl/pcv_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pcv_partition_tb",
    "files": ["model/pcv_model.sv", "tb/pcv_partition_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=same_channel",
      "+test=zero_udp,ip_options",
      "+test=table_writes",
      "+test=reset_traffic",
      "+test=malformed",
      "+test=lane_corners",
      "+test=long_packets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=padding,eop_controls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcv_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/partition/config.mk", "sdc": ["build/pcv_partition_b/constraints/partition_flow.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
