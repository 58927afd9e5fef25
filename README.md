# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A is to be signed off at 1.02 GHz (980 ps) and revision B, made from A's routed database by timing ECO, at 1.06 GHz (943 ps).

![routed partition, run partition-eco-1](runs/partition-eco-1.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and registers) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking and budgets). [doc/design_review.rst](doc/design_review.rst) holds the review of the plan and [doc/integration.rst](doc/integration.rst) the notes for chip integration. [runs/index.rst](runs/index.rst) lists the runs.

## Status

The partition `pcv_partition` is signed off at revision A: `signoff run signoff/pcv_partition.toml` gives SIGNOFF PASS on the layout of run [partition-eco-1](runs/partition-eco-1.rst), built by `make all` from commit 773dfc0, and its figures are recorded in `runs/signoff.csv`. The cluster is not signed off, and revision B has not started. The partition's RTL is frozen at commit 6e1beb1, at 51.7% utilization on the placed partition and an outline of 157.95 x 105.30 um (1.5 to 1), recorded in [doc/plan.rst](doc/plan.rst) and [runs/partition-route-4.rst](runs/partition-route-4.rst).

- **RTL, model and benches.** Both levels are complete, and every bench run passes at both levels. Partition coverage is 100% of lines and branches, and mutants are 28 of 30 and 20 of 20 (commit 6e1beb1 and later). The cluster's are 99.2% and 98.4%, and 27 of 30 and 19 of 20. CI runs coverage at both levels.
- **Partition.** Routed clean, then two ECO rounds on the routed database: the first moves late port-register clock gates and leaves one buffer up the routed tree and repairs on the route stage's parasitics, the second repairs hold on the first round's extraction. Sign-off passes every check in both modes and at SS, TT and FF (setup +7.0 ps at SS, hold +5.6 ps at FF, port skew 44.4 ps, IR drop 0.355%, DRC and LVS clean).
- **Cluster.** Routed on the partition's final views to one M6 short, and taken to GDS by hand from the route stage's failed database (run [cluster-route-1](runs/cluster-route-1.rst), scripts of 70aac7b). Sign-off of that layout passes clocks, DRC, LVS, placement, grid, equivalence and the constraint checks, and fails slack (hold at FF -10.1 ps on 9 top scan inputs), electrical (23 slew pins at SS), IR drop (4.34% against 2.5), routing (the short), crossings (entries for the laid-out cluster) and structure (`ahb_htrans[0]` unread). Each miss stands in `signoff/pending`.
- **Own checks.** The four-state reset simulation (`make reset-xcheck`) and the scan shift simulation of every partition chain on the placed netlist (`make scan-shift`) run in CI. `make scan-shift-cluster` shifts all 170 cluster chains through the partitions' own netlists; on the final netlist of cluster-route-1 every chain passed (64,951 flops, longest 389). `make flat-timing` times the cluster flat in sta from the sign-off folders of both levels: on cluster-route-1 it passes at SS in both modes (setup +9.2 ps, hold +5.6 ps in func) and at FF in shift, and misses hold at FF in func (-16.3 ps from `scan_in[159]` into partition 7, -8.1 ps on `in_valid[3]`). `make signoff` runs both levels' sign-off and these checks.

Known weaknesses: two partition mutants survive the bench (the beat index saturation in `pcv_chan_flags` and a constant bit of lane 2's range B base), and three in the cluster (reserved row bit 29, a history valid bit, and a bit of an accumulate source select in a partition lane, as seen through the cluster bench). The cluster bench's check of a `COUNT` read that meets a core reset depends on the clock phase, and once failed on an earlier RTL. Partition setup at SS is +7.0 ps and hold at FF +5.6 ps, so flat timing in the cluster, which reads a block's hold a few ps worse, may miss there. Each partition ECO round reroutes the whole block once, because the router starts over after DRT-1231. The cluster's flow SDC gives `scan_en` and `scan_mode` a setup multicycle of 10 core periods to `core_clk`, on the assumption that the tester changes them only while the clocks run at the shift period. No proof or assertion covers it. Sign-off holds both constant by case analysis, so their transitions are not timed at the core period.

Memory timing at every corner is an estimate: the SRAMs have typical views only, and their arcs are scaled by the ratios measured on ASAP7's own cells ([doc/plan.rst](doc/plan.rst), Budgets). `write_timing_model` in the installed OpenROAD leaves out every derate, so the partition's hand-off views carry no OCV.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, revision A | 980 ps at SS | partition: setup +7.0 ps at sign-off (every corner and mode), SIGNOFF PASS; cluster: setup +31.5 ps at SS at sign-off, not signed off | partition-eco-1 (773dfc0), cluster-route-1 (70aac7b) |
| core clock, revision B | 943 ps at SS | not run | |
| hold | 8 ps uncertainty, SS and FF | partition: +5.6 ps at FF, +9.2 ps at SS at sign-off; cluster: -10.1 ps at FF (9 top scan inputs), +7.0 ps at SS | partition-eco-1, cluster-route-1 |
| throughput | one beat per cycle, 522 Gb/s at 980 ps | 1,000 egress beats per 1,000 cycles at both levels (bench workload), 522 Gb/s | CI bench runs, 6e1beb1 |
| latency | constant, at most 10 cycles | 7 cycles, checked on every beat by both benches | CI bench runs, 6e1beb1 |
| partition size | about 25,000 cells | 41,716 synthesized, 45,892 placed, 49,528 in the final layout | partition-eco-1 |
| partition utilization | 52% at RTL freeze | 51.7% at placement at freeze (56.6% on the final layout by sign-off's count) | partition-route-4, partition-eco-1 |
| partition outline | 1.5 to 1 | 157.95 x 105.30 um | partition-route-4 |
| cluster top size | about 11,000 cells | 12,808 synthesized; 24,889 in the final layout, 9,233 of them port buffers (11,913 by sign-off's count, buffers and ties aside) | cluster-route-1 |
| SLVT share | at most 28% per level | partition: 16.3% of the placed cells, 15.8% of the final netlist's; cluster top: 12.0% of the final netlist's | partition-route-4, partition-eco-1, cluster-route-1 |
| scan chains | at most 400 flip-flops | partition 20 chains of 388 to 389; cluster 10 top chains of 216 to 282 plus the 160 partition chains; all shifted by simulation on the final netlists | partition-eco-1, cluster-route-1 |
| channels | at most 12 um | 10.09 um | cluster-route-1 |
| static IR drop | 3% (0.5% partition, 2.5% cluster) | partition 0.355% VDD, 0.315% VSS; cluster 4.34% VDD, 3.67% VSS, missed (memory power an estimate at both levels) | partition-eco-1, cluster-route-1 |
| power | | partition 58.1 mW at SS on the workload run, 27.3 mW of it in the memories; cluster 470.6 mW (memory power an estimate) | partition-eco-1, cluster-route-1 |
| port skew | 5% of the period (49 ps) | partition 44.4 ps at SS, 32.9 ps at TT, 27.1 ps at FF; cluster 11.9 ps | partition-eco-1, cluster-route-1 |

The partition's cell count is 1.6 times the plan's estimate at three lanes, the nearer of the two allowed lane counts. [runs/synth-lanes.rst](runs/synth-lanes.rst) gives the cause.

## Building and testing

The project needs the installed tools only: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout and the sign-off command `signoff`, which is the project's sign-off and judges every level. Nothing is signed off unless `signoff run` ends in SIGNOFF PASS.

    make test          # what CI runs: lock, design, bench, coverage and mutant checks of both
                       # levels, the partition through placement, the early sign-off runs of both
                       # levels and the floorplan check
    make place         # the partition through placement
    make all           # the partition through routing, the ECO stage, GDS and the hand-off views
    make synth-cluster # the cluster top's synthesis, partitions as black boxes
    make cluster-gds   # the cluster through routing and GDS, on the partition's views in build/pcv_partition
    make signoff       # sign-off of both levels, flat timing and the scan and reset simulations

`build/` holds every result and is rebuilt from committed files. A stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `pcv_pkg.sv` holds the parameters |
| models/ | simulation model of the `fakeregfile_64x64` memory |
| model/ | beat-level reference model and its self-test |
| tb/ | the testbenches of both levels and their run lists |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| designs/, signoff/ | design descriptions and sign-off configuration, with the locked limits |
| scripts/ | the project's own checks |
| runs/ | run table and records |
| doc/ | specification, plan, review and integration notes |
