# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A is to be signed off at 1.02 GHz (980 ps) and revision B, made from A's routed database by timing ECO, at 1.06 GHz (943 ps).

![routed partition, run partition-route-4](runs/partition-route-4.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and registers) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking and budgets). [doc/design_review.rst](doc/design_review.rst) holds the review of the plan and [doc/integration.rst](doc/integration.rst) the notes for chip integration. [runs/index.rst](runs/index.rst) lists the runs.

## Status

Neither revision is signed off. The partition's RTL is frozen at commit 6e1beb1, at 51.7% utilization on the placed partition and an outline of 157.95 x 105.30 um (1.5 to 1), recorded in [doc/plan.rst](doc/plan.rst) and [runs/partition-route-4.rst](runs/partition-route-4.rst).

- **RTL, model and benches.** Both levels are complete, and every bench run passes at both levels. Partition coverage is 100% of lines and branches, and mutants are 28 of 30 and 20 of 20 (commit 6e1beb1 and later). The cluster's are 99.2% and 98.4%, and 27 of 30 and 19 of 20. CI runs coverage at both levels.
- **Partition, routed at RTL freeze.** The frozen RTL was routed clean with the current grid and budgets and taken to GDS without the ECO stage (run partition-route-4, scripts of e10f0b7). A sign-off run of every layout and timing check passed slack at every corner and mode (setup +19.3 ps at SS, hold +0.6 ps at FF), IR drop (0.355%), routing, DRC, LVS, equivalence, crossings and the rest, and failed two: `clocks` (port skew 55.8 ps against 49, and one clock pin at 174 ps of slew against 60) and `electrical` (19 pins at FF 4 ps over the slew limit). These stand in `signoff/pending`. The ECO stage has not run on this layout, and the hand-off views of the frozen RTL are not written yet; the last views are those of run partition-route-1.
- **Cluster.** The cluster's floorplan, grid with bumps, scan stitching, placement, clock trunk and global route run (`make cluster-grt`, run cluster-grt-1, on the partition views of b4c4c63). Global route has no overflow, but timing misses (setup -392 ps and hold -284 ps before repair at global route) and the repair did not finish. Detailed route, GDS and sign-off of the cluster are open, as is revision B.
- **Own checks.** The four-state reset simulation (`make reset-xcheck`) and the scan shift simulation of every partition chain on the placed netlist (`make scan-shift`) run in CI. `scripts/flat_timing.tcl` times the cluster flat from the sign-off folders of both levels, but has not run, because the cluster has no sign-off run yet. The scan shift of the cluster's own chains and the skew and insertion report of the cluster do not exist yet beyond the clock stage's own log lines.

Known weaknesses: two partition mutants survive the bench (the beat index saturation in `pcv_chan_flags` and a constant bit of lane 2's range B base), and three in the cluster (reserved row bit 29, a history valid bit, and a bit of an accumulate source select in a partition lane, as seen through the cluster bench). The cluster bench's check of a `COUNT` read that meets a core reset depends on the clock phase, and once failed on an earlier RTL. The ingress bank's clock leaves drift 35 to 45 ps later between the tree stage and the routed clock, so the tree stage cannot hold the port skew ([runs/partition-route-4.rst](runs/partition-route-4.rst)). Partition hold at FF is +0.6 ps alone, so flat timing in the cluster, which reads a block's hold a few ps worse, is likely to miss there.

Memory timing at every corner is an estimate: the SRAMs have typical views only, and their arcs are scaled by the ratios measured on ASAP7's own cells ([doc/plan.rst](doc/plan.rst), Budgets). `write_timing_model` in the installed OpenROAD leaves out every derate, so the partition's hand-off views carry no OCV.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, revision A | 980 ps at SS | partition: setup +19.3 ps at sign-off (every corner and mode); cluster: -392 ps at global route before repair | partition-route-4 (e10f0b7), cluster-grt-1 |
| core clock, revision B | 943 ps at SS | not run | |
| hold | 8 ps uncertainty, SS and FF | partition: +0.6 ps at FF, +17.4 ps at SS at sign-off | partition-route-4 |
| throughput | one beat per cycle, 522 Gb/s at 980 ps | 1,000 egress beats per 1,000 cycles at both levels (bench workload), 522 Gb/s | CI bench runs, 6e1beb1 |
| latency | constant, at most 10 cycles | 7 cycles, checked on every beat by both benches | CI bench runs, 6e1beb1 |
| partition size | about 25,000 cells | 41,716 synthesized, 45,892 placed, 48,839 routed | partition-route-4 |
| partition utilization | 52% at RTL freeze | 51.7% at placement at freeze (56.1% on the final layout by sign-off's count) | partition-route-4 |
| partition outline | 1.5 to 1 | 157.95 x 105.30 um | partition-route-4 |
| cluster top size | about 11,000 cells | 12,808 synthesized; 24,714 after the tree, 9,229 of them port buffers | cluster-grt-1 |
| SLVT share | at most 28% per level | 16.3% of the partition's placed cells | partition-route-4 |
| scan chains | at most 400 flip-flops | partition 20 chains of 388 to 389, all shifted by simulation on the placed netlist (CI) and on the routed netlist of partition-route-4; cluster 10 chains of 216 to 282 plus the 160 partition chains, not simulated | partition-route-4, cluster-grt-1, CI |
| channels | at most 12 um | 11.88 um | cluster-grt-1 |
| static IR drop | 3% (0.5% partition, 2.5% cluster) | partition 0.355% VDD, 0.315% VSS (memory power an estimate); cluster not measured | partition-route-4 |
| power | | partition 58.0 mW at SS on the workload run, 27.3 mW of it in the memories (estimate) | partition-route-4 |
| port skew | 5% of the period (49 ps) | partition 55.8 ps at SS, missed | partition-route-4 |

The partition's cell count is 1.6 times the plan's estimate at three lanes, the nearer of the two allowed lane counts. [runs/synth-lanes.rst](runs/synth-lanes.rst) gives the cause.

## Building and testing

The project needs the installed tools only: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout and the sign-off command `signoff`, which is the project's sign-off and judges every level. Nothing is signed off unless `signoff run` ends in SIGNOFF PASS.

    make test          # what CI runs: lock, design, bench, coverage and mutant checks of both
                       # levels, the partition through placement, the early sign-off runs of both
                       # levels and the floorplan check
    make place         # the partition through placement
    make all           # the partition through routing, the ECO stage, GDS and the hand-off views
    make synth-cluster # the cluster top's synthesis, partitions as black boxes
    make cluster-grt   # the cluster through global route, on the partition's views in build/pcv_partition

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
