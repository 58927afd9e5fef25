# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A is to be signed off at 1.02 GHz (980 ps) and revision B, made from A's routed database by timing ECO, at 1.06 GHz (943 ps).

![routed partition, run partition-route-1](runs/partition-route-1.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and registers) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking and budgets). [doc/design_review.rst](doc/design_review.rst) holds the review of the plan and [doc/integration.rst](doc/integration.rst) the notes for chip integration. [runs/index.rst](runs/index.rst) lists the runs.

## Status

Neither revision is signed off, and the RTL is not frozen.

- **RTL, model and benches.** Both levels are complete. Length fields now declare ends, so padding after them is summed by no lane and fails no length check, and a broadcast stays busy until every partition has written its table. Every bench run passes at both levels. Partition coverage is 100% of lines and branches, and mutants are 28 of 30 and 20 of 20 (commit 6e1beb1 and later). The cluster's are 99.2% and 98.4%, and 27 of 30 and 19 of 20.
- **Partition, routed.** The partition of b4c4c63 was routed, filled, streamed to GDS and run through every sign-off check (run partition-route-1). Routing, DRC, LVS, equivalence, crossings and the other structural checks passed. Setup missed by 52.3 ps, slew at 153 pins, port skew by 4.5 ps and static IR drop by 0.18 points. The flow has since gained an ECO stage on the routed database, raised port leaves and a finer grid. On the same RTL it then met setup at SS with 19.9 ps to spare and hold with 4.1 ps, with no slew miss (run partition-route-2, the project's own timing session, no sign-off run).
- **Partition, current RTL.** The current RTL has been placed and given its clock tree (run partition-place-3). Its global route and everything after it are open, see [runs/partition-grt-3.rst](runs/partition-grt-3.rst).
- **Cluster.** The top is synthesized with the eight partitions as black boxes. Its floorplan, bumps, grid, clock tree, routing and sign-off are open, as is revision B. Every check that does not pass yet stands in `signoff/pending`.
- **Own checks.** The four-state reset simulation (`make reset-xcheck`) and the scan shift simulation of every partition chain on the placed netlist (`make scan-shift`) run in CI. The scan shift of the cluster's own chains, flat timing across the hierarchy, and the skew and insertion report of the cluster do not exist yet.

Known weaknesses: two partition mutants survive the bench (the beat index saturation in `pcv_chan_flags` and a constant bit of lane 2's range B base), and three in the cluster (reserved row bit 29, a history valid bit, and a bit of an accumulate source select in a partition lane, as seen through the cluster bench). The cluster bench's check of a `COUNT` read that meets a core reset depends on the clock phase, and once failed on an earlier RTL. The partition's global route of the current RTL overflows in the ingress strip after hold repair ([runs/partition-grt-3.rst](runs/partition-grt-3.rst)).

Memory timing at every corner is an estimate: the SRAMs have typical views only, and their arcs are scaled by the ratios measured on ASAP7's own cells ([doc/plan.rst](doc/plan.rst), Budgets). `write_timing_model` in the installed OpenROAD leaves out every derate, so the partition's hand-off views carry no OCV.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, revision A | 980 ps at SS | routed: setup WNS -52.3 ps at sign-off; +19.9 ps after the ECO stage (own timing session) | partition-route-1, partition-route-2 (RTL of b4c4c63) |
| core clock, revision B | 943 ps at SS | not run | |
| hold | 8 ps uncertainty, SS and FF | routed: +0.3 ps at FF at sign-off; +4.1 ps after the ECO stage | partition-route-1, partition-route-2 |
| throughput | one beat per cycle, 522 Gb/s at 980 ps | 1,000 egress beats per 1,000 cycles at both levels (bench workload), 522 Gb/s | CI bench runs, 6e1beb1 |
| latency | constant, at most 10 cycles | 7 cycles, checked on every beat by both benches | CI bench runs, 6e1beb1 |
| partition size | about 25,000 cells | 41,720 synthesized, 45,906 placed, 51,990 with the clock tree | partition-place-3, 6e1beb1 |
| partition utilization | 52% at RTL freeze | 51.7% at placement (RTL not frozen) | partition-place-3 |
| partition outline | 1.5 to 1 | 157.95 x 105.30 um | partition-place-3 |
| cluster top size | about 11,000 cells | 12,808 synthesized, without port buffers | make synth-cluster, 243f120 |
| SLVT share | at most 28% per level | 16.3% of the partition's placed cells | partition-place-3 |
| scan chains | at most 400 flip-flops | 20 chains of 388 to 389 in the partition, all shifted by simulation; cluster chains not stitched | partition-place-3, CI |
| channels | at most 12 um | 10 um planned, cluster not laid out | |
| static IR drop | 3% (0.5% partition, 2.5% cluster) | partition 0.68% at the earlier grid pitch; not measured since the pitch was halved | partition-route-1 |
| power | | 60.3 mW at SS on the workload run, 27.3 mW of it in the memories (estimate) | partition-route-1 |

The partition's cell count is 1.6 times the plan's estimate at three lanes, the nearer of the two allowed lane counts. [runs/synth-lanes.rst](runs/synth-lanes.rst) gives the cause.

## Building and testing

The project needs the installed tools only: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout and the sign-off command `signoff`, which is the project's sign-off and judges every level. Nothing is signed off unless `signoff run` ends in SIGNOFF PASS.

    make test          # what CI runs: lock, design, bench, coverage and mutant checks of both
                       # levels, the partition through placement, the early sign-off runs of both
                       # levels and the floorplan check
    make place         # the partition through placement
    make all           # the partition through routing, the ECO stage, GDS and the hand-off views
    make synth-cluster # the cluster top's synthesis, partitions as black boxes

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
