# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A runs at 1.02 GHz (980 ps) and revision B, made from A's routed databases by timing ECO, at 1.06 GHz (943 ps).

![routed cluster, revision A, run release-1.0](runs/release-1.0.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and registers) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking, budgets). [doc/integration.rst](doc/integration.rst) describes the hand-off views, [doc/verification.rst](doc/verification.rst) the benches, coverage and mutants, and [doc/design_review.rst](doc/design_review.rst) the review of the plan. [runs/index.rst](runs/index.rst) lists every run with its record.

## Release 1.0

Release 1.0 is commit b38ca1b, tagged `v1.0`. From a clean clone of that commit with an empty `build/`, one `make signoff` ([release-1.0](runs/release-1.0.rst), 6 h 14 min on this machine) built both levels at both revisions and ended with:

| Configuration | Sign-off | Setup at SS | Hold at FF |
|---|---|---|---|
| `signoff/pcv_partition.toml` (980 ps) | SIGNOFF PASS | +6.1 ps | +6.0 ps |
| `signoff/pcv_partition_b.toml` (943 ps) | SIGNOFF PASS | +5.3 ps | +6.0 ps |
| `signoff/pcv_cluster.toml` (980 ps) | SIGNOFF PASS | +29.0 ps | +6.0 ps |
| `signoff/pcv_cluster_b.toml` (943 ps) | SIGNOFF PASS | +30.2 ps | +6.0 ps |

Every own check of that run passed, and each is seen to fail on its damaged input: flat timing of the cluster through the partitions' netlists at SS and FF in both modes at both revisions, scan shift of every chain (20 in the partition, 170 in the cluster, both revisions), the four-state reset simulation, the floorplan check, the clock-pin slew report, the targets check, revision B's equivalence per round at both levels, and the hand-off views (32 checks for each level and revision). Each verdict is from one whole `signoff run`, recorded in `runs/signoff.csv`. `signoff/pending` is empty. Both partitions passed again under the release bars (`signoff run --release`); the clusters were not run under them.

Since v1.0, ca36cd5 and fcdd791 fold script code that stood twice (revision B's count of revision A's cells, and the final stage of both levels) into shared files; every database that they build again is identical to the byte to the one before ([eco-shared-1](runs/eco-shared-1.rst), [final-shared-1](runs/final-shared-1.rst)).

## Since v1.0: the error flag across a fabric reset, and scan_en in shift mode

In v1.0 a core reset that entered while the fabric side was in reset set no `STATUS.error`, even when it cut a broadcast, and neither level timed `scan_en` in any sign-off mode. 9f67dce flags such a core reset in the core domain and keeps the flag through a fabric reset, and both levels' shift modes now time the tree of `scan_en` against a change at 40% to 60% of the shift period at the cluster's port (94b747a, 9f67dce, 4741c14). The cluster bench fails on the RTL before the change and passes after it ([signoff-all-2](runs/signoff-all-2.rst)).

The partition's RTL and flow inputs did not change, and its layout built again at 94b747a, and again at c52e44b on a new machine, is the same (the same figures at every stage and the same routed picture, byte for byte). Signed off again with the new shift mode ([signoff-all-2](runs/signoff-all-2.rst)), and again at c52e44b, 5798497 and 56510e3 with the same figures ([signoff-all-3](runs/signoff-all-3.rst)):

| Configuration | Sign-off | Setup at SS | Hold at FF | `scan_en` in shift mode |
|---|---|---|---|---|
| `signoff/pcv_partition.toml` (980 ps) | SIGNOFF PASS | +6.1 ps | +6.0 ps | setup +2,167 ps at SS, hold +4,015 ps at FF |
| `signoff/pcv_partition_b.toml` (943 ps) | SIGNOFF PASS | +5.3 ps | +6.0 ps | the same |

The cluster with the corrected slave has **not** been signed off yet. In [signoff-all-3](runs/signoff-all-3.rst) its detailed route ended clean: the router again left three shorts against partition edges, and the stage's own reroute, with 59aeab0's correction, cleared them in one round. The clock levelling stage passed. The first hold round's routing left two shorts between signal nets and the M3 pads of the via stacks under an M7 strap pair, which its rounds could not clear. 56510e3 gives the cluster's ECO stages a further try for that case, which moves the nets' cells out from under the strap pair, and 2bfb7b7 stops the log check from deleting the result; the round then ended clean at +10.3 ps setup and +4.3 ps hold, and cluster A's later stages ran to its final database and GDS at +23.1 ps setup at SS and +6.0 ps hold at FF, 26,381 cells (the flow's figures, not sign-off's). Until the cluster is built and signed off, the cluster figures below are those of release-1.0, of the RTL before 9f67dce, and the cluster's `scan_en` figure for the chip is not yet measured.

## Targets and measured results

Every figure is from run [release-1.0](runs/release-1.0.rst), at b38ca1b (`v1.0`): sign-off's report for the timing, drop, power and skew rows, `make targets` and `make clock-report` for the rest. The partitions' figures were measured again in [signoff-all-2](runs/signoff-all-2.rst) at 4741c14 and are the same, except where the table names that run. The cluster's are of the RTL before 9f67dce (see above).

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| core clock | 980 ps (A), 943 ps (B), setup at SS | partition +6.1 ps, cluster +29.0 ps | partition +5.3 ps, cluster +30.2 ps |
| hold | 8 ps uncertainty, every corner | partition +6.0 ps at FF, cluster +6.0 ps at FF; flat +6.0 ps at FF, setup +8.5 ps at SS (all four runs pass) | partition +6.0 ps, cluster +6.0 ps; flat +6.0 ps at FF, setup +7.7 ps at SS (all four runs pass) |
| throughput | 522 Gb/s at 980 ps, 543 Gb/s at 943 ps | 522.45 Gb/s, one beat per cycle | 542.95 Gb/s |
| latency | constant, at most 10 cycles | 7 cycles on every beat of both benches (CI) | the same RTL |
| partition utilization | 52% at RTL freeze | 51.7% at placement (56.6% final, fill and decaps aside) | unchanged |
| partition outline | 1.5 to 1, at most 16,633 um2 | 157.95 x 105.30 um, 16,632 um2 | unchanged |
| SLVT share | at most 28% per level | partition 15.8%, cluster top 11.3% | 15.9%, 11.4% |
| scan chains | at most 400 flops | 170 chains, longest 389; every chain shifted in simulation | the same chains |
| channels | at most 12 um | 10.09 um | unchanged |
| revision B changes | at most 5% of each level's instances, nothing frozen | | partition 122 of 49,527 (limit 2,476), cluster 48 of 26,888 (limit 1,344); 0 frozen changes; every round proved equal to the synthesised netlist |
| static IR drop, VDD / VSS | 0.5% partition, 2.5% cluster | 0.355% / 0.315%; cluster 1.93% / 1.95% | 0.365% / 0.324%; cluster 1.99% / 2.01% |
| power at SS, workload | | partition 58.1 mW, cluster 470.8 mW (memory power an estimate) | 60.0 mW, 486.1 mW |
| port skew | 5% of the period | partition 40.2 ps, cluster 20.0 ps; in shift mode, where `scan_en` reaches every register, partition 77.6 ps of 500 ps (signoff-all-2) | 40.2 ps, 20.0 ps; partition 77.6 ps in shift mode |
| size | about 25,000 placed cells and five SRAMs for each partition, about 11,000 cells for the top, about 211,000 cells and 40 SRAMs for the cluster | missed: partition 49,527 cells and 4 memories, top 26,888 cells, cluster 423,104 cells and 32 memories | the same counts |
| clock-pin slew at TT | 60 ps on every clock pin | partition 53.8 ps; cluster 50.0 ps (registers), 38.5 ps (clock gates), 29.1 ps (partition clock pins) | partition 53.8 ps, cluster 50.0 ps |

The size row misses the estimates by about twice. ASAP7's flip-flops have only an inverted output and its gates are small, so the partition holds 9,036 inverters and 23,350 other gates around its 7,784 flip-flops. The repairs of timing, hold and slew and the clock tree add 9,088 buffers (signoff-all-2). Three lanes need one table memory and three context memories, not five SRAMs. The top's count is mostly port buffers (9,213 in the cluster's placement in signoff-all-2) and hold buffers.

DRC is run by sign-off on a sample of windows (36 of the partition's 176, 346 of the cluster's 1,728), and "clean" means clean on those windows. Memory timing is an estimate at every corner: the SRAMs have typical views only, and their arcs are scaled by ratios measured on ASAP7's own cells.

## Open

- **Cluster at the current RTL.** Revision A of the cluster with the slave of 9f67dce is laid out to its final database and GDS ([signoff-all-3](runs/signoff-all-3.rst), at 2bfb7b7); revision B made from it, both cluster sign-offs, the own checks of the cluster and the hand-off views are still to be run (`make signoff`), and the cluster's `scan_en` figure is still to be given in the integration notes. The partitions are signed off at the current commit's inputs (signoff-all-3).
- **Release run time.** The release run took 6 h 14 min on this machine, partly while other work shared it, against the aim of under five hours; about 4 h 56 min when it had the machine alone ([signoff-all-1](runs/signoff-all-1.rst)). The cluster's detailed route at 8 threads is the longest step.
- **Clusters under the release bars.** `signoff run --release` was run on both partitions (SIGNOFF PASS) but not on the two clusters.
- **Surviving mutants.** Three mutants survive the benches, each argued in [doc/verification.rst](doc/verification.rst): a select bit that Verilator's two-state model cannot show, a reserved table bit, and a history valid bit that no port can see.
- **Estimates.** Memory timing and power rest on the SRAMs' typical views, scaled to SS and FF by ratios measured on ASAP7's own cells. The partition's timing views and the cluster's carry no OCV (`write_timing_model` drops derates; the partition's views widen each input's checks by what the derates take, see [doc/integration.rst](doc/integration.rst)).
- **DRC sampling.** Sign-off's deck runs on a drawn sample of windows; "clean" means clean on those windows.
- **Repeated script code.** `duplicates` still lists code that stands twice in the flow: the two levels' scan stitching and routing scripts share runs of 20 to 27 lines, and the testbenches repeat port lists and checking blocks. Folding the flow scripts changes inputs of revision A's stages at both levels and needs a full rebuild and sign-off, which this release did not include.

## Building and signing off

The project needs the installed tools only: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the sign-off command `signoff`, which is the project's sign-off. Nothing is signed off unless `signoff run` ends in SIGNOFF PASS.

    make test          # what CI runs: lock, design, bench, coverage and mutant checks of both levels,
                       # the partition through placement, the early sign-off runs and the floorplan check
    make signoff       # both levels at both revisions from the committed files, the four sign-off
                       # runs, every own check and the hand-off views (scripts/signoff_all.sh);
                       # SIGNOFF_RECORD=1 records the four runs in runs/signoff.csv
    make all           # partition revision A through GDS and its views
    make cluster-gds   # cluster revision A through GDS, on the partition views
    make partition-b   # partition revision B: ECO rounds on revision A's final database
    make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps   # cluster revision B
    make handoff       # hand-off views of both levels at both revisions, checked

The own checks, each seen to fail on a damaged input: `make flat-timing` and `make cluster-b-flat-timing` (flat timing of the cluster through the partitions' netlists), `make scan-shift`, `make scan-shift-cluster` and `make cluster-b-scan-shift` (every chain shifted by simulation), `make reset-xcheck` (four-state reset simulation), `make check-floorplan`, `make clock-report` and `make targets`. `build/` holds every result and is rebuilt from committed files; a stage reruns only when the content of its inputs changes. Never pass `THREADS=` on a command line for a build that should be reused: it enters the partition's synthesis stamp.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `pcv_pkg.sv` holds the parameters |
| models/ | simulation model of the `fakeregfile_64x64` memory |
| model/ | beat-level reference model and its self-test |
| tb/ | the testbenches of both levels and their run lists |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings, the project's own Tcl stages and the hand-off rules |
| eco/ | revision B's ECO rounds |
| designs/, signoff/ | design descriptions and sign-off configuration, with the locked limits |
| scripts/ | the project's own checks and the `make signoff` driver |
| tests/cases/ | damaged inputs that each own check must fail |
| runs/ | run table and records |
| doc/ | specification, plan, verification, review and integration notes |
