# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A runs at 1.02 GHz (980 ps) and revision B, made from A's routed databases by timing ECO, at 1.06 GHz (943 ps).

![routed cluster, revision A, run signoff-all-5 at 1963299](runs/signoff-all-5.png)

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

The partitions' RTL and flow inputs did not change, and their layouts are the same as before. Cluster A was laid out again with the new slave, and revision B made again from it. At 1963299, `make signoff` ([signoff-all-5](runs/signoff-all-5.rst)) signed off all four configurations:

| Configuration | Sign-off | Setup at SS | Hold at FF | Shift mode, setup at SS |
|---|---|---|---|---|
| `signoff/pcv_partition.toml` (980 ps) | SIGNOFF PASS | +6.1 ps | +6.0 ps | +2,166.8 ps |
| `signoff/pcv_partition_b.toml` (943 ps) | SIGNOFF PASS | +5.3 ps | +6.0 ps | +2,166.8 ps |
| `signoff/pcv_cluster.toml` (980 ps) | SIGNOFF PASS | +17.0 ps | +5.8 ps | +1,670.2 ps |
| `signoff/pcv_cluster_b.toml` (943 ps) | SIGNOFF PASS | +25.6 ps | +5.8 ps | +1,670.2 ps |

Every own check of that run passed: flat timing of the cluster through the partitions' netlists in both modes at SS and FF at both revisions (the run of revision B a second time, by hand, after two of its sessions were killed for memory; a second whole `make signoff` at e3b51a3, with the flat steps taking turns (df41b52), then passed every step unaided; see the record), scan shift of every chain, the four-state reset simulation, the floorplan check, revision B's equivalence, the clock-pin slew report, the targets check and the hand-off views. In the flat shift runs the tree of `scan_en` has 1,731.1 ps of setup margin at SS and 3,931.1 ps of hold margin at FF against the 40% to 60% window; [doc/integration.rst](doc/integration.rst) gives the figure to the chip. Both clusters were then signed off under the release bars as well (`signoff run --release`, SIGNOFF PASS for both, every recorded figure matched), as the partitions were in release-1.0.

On the way, the first sign-off of the new cluster ([signoff-all-4](runs/signoff-all-4.rst), at 410ff9f) failed on two shorts and on crossings. The cluster's further try after shorts against the power grid (56510e3) had moved a flip-flop under other nets' M2 wires; f5310ce routes those nets again too. Shift mode is now searched for crossings, and the new flag is a crossing of its own; f5310ce lists both in the cluster configurations. At f5310ce all four configurations passed sign-off, but flat timing of both clusters missed hold in shift mode at FF by 2.6 ps (A) and 2.5 ps (B), from `scan_in[168]` into the first flip-flop of one of the top's chains: the flat run launches the core scan inputs 16.9 ps earlier than the cluster's own timing, and the flow's last hold round had left that path at +6.4 ps against its 6 ps target. Since 5b1451d that round takes the first scan flip-flop behind each of the top's scan inputs to 15 ps at FF in revision A (in signoff-all-5, six such flip-flops; the round added nine hold buffers for them and for two other endpoints); revision B keeps revision A's cells and its round's 6 ps target, since a hold buffer that the higher target added there could not be legalized among revision A's fixed cells in a trial.

## Targets and measured results

Every figure is from run [signoff-all-5](runs/signoff-all-5.rst), at 1963299: sign-off's report for the timing, drop, power and skew rows, the project's flat timing for the flat figures, `make targets` and `make clock-report` for the rest. The partitions' layouts are those of release-1.0 and give the same figures.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| core clock | 980 ps (A), 943 ps (B), setup at SS | partition +6.1 ps, cluster +17.0 ps | partition +5.3 ps, cluster +25.6 ps |
| hold | 8 ps uncertainty, every corner | partition +6.0 ps at FF, cluster +5.8 ps at FF; flat in func mode +5.2 ps at FF, setup +8.5 ps at SS; flat in shift mode +6.1 ps at FF | partition +6.0 ps, cluster +5.8 ps; flat in func mode +5.2 ps at FF, setup +7.7 ps at SS; flat in shift mode +5.1 ps at FF |
| throughput | 522 Gb/s at 980 ps, 543 Gb/s at 943 ps | 522.45 Gb/s, one beat per cycle | 542.95 Gb/s |
| latency | constant, at most 10 cycles | 7 cycles on every beat of both benches (CI) | the same RTL |
| partition utilization | 52% at RTL freeze | 51.7% at placement (56.6% final, fill and decaps aside) | unchanged |
| partition outline | 1.5 to 1, at most 16,633 um2 | 157.95 x 105.30 um, 16,632 um2 | unchanged |
| SLVT share | at most 28% per level | partition 15.8%, cluster top 12.2% | 15.9%, 12.2% |
| scan chains | at most 400 flops | 170 chains, longest 389; every chain shifted in simulation | the same chains |
| channels | at most 12 um | 10.09 um | unchanged |
| revision B changes | at most 5% of each level's instances, nothing frozen | | partition 122 of 49,527 (limit 2,476), cluster 21 of 26,388 (limit 1,319); 0 frozen changes; every round proved equal to the synthesised netlist |
| static IR drop, VDD / VSS | 0.5% partition, 2.5% cluster | 0.355% / 0.315%; cluster 1.93% / 1.95% | 0.365% / 0.324%; cluster 1.99% / 2.01% |
| power at SS, workload | | partition 58.1 mW, cluster 470.7 mW (memory power an estimate) | 60.0 mW, 486.0 mW |
| port skew | 5% of the period | partition 40.2 ps in func mode, 77.6 ps of 500 ps in shift mode, where `scan_en` reaches every register; cluster 8.8 ps on `core_clk` and 39.1 ps of 100 ps on `fabric_clk` | the same |
| size | about 25,000 placed cells and five SRAMs for each partition, about 11,000 cells for the top, about 211,000 cells and 40 SRAMs for the cluster | missed: partition 49,527 cells and 4 memories, top 26,388 cells, cluster 422,604 cells and 32 memories | the same |
| clock-pin slew at TT | 60 ps on every clock pin | partition 53.8 ps; cluster 45.4 ps (registers), 32.2 ps (clock gates), 29.0 ps (partition clock pins) | the same |

The size row misses the estimates by about twice. ASAP7's flip-flops have only an inverted output and its gates are small, so the partition holds 9,036 inverters and 23,350 other gates around its 7,784 flip-flops. The repairs of timing, hold and slew and the clock tree add 9,088 buffers (signoff-all-2). Three lanes need one table memory and three context memories, not five SRAMs. The top's count is mostly port buffers (9,213 in the cluster's placement in signoff-all-2) and hold buffers.

DRC is run by sign-off on a sample of windows (36 of the partition's 176, 346 of the cluster's 1,728), and "clean" means clean on those windows. Memory timing is an estimate at every corner: the SRAMs have typical views only, and their arcs are scaled by ratios measured on ASAP7's own cells.

## Open

- **Merged check of the ECO routing rounds.** `eco_check` in `flow/scripts/eco_common.tcl` reads a violation's names as a Tcl list, which drops the escapes of names such as `g_part\[3\]`, so a violation against a changed cell with such a name counts as "elsewhere" and is not routed again. It let the two shorts of signoff-all-4's first run through; f5310ce covers the one stage that moves such cells (`flow/cluster/power_shorts.tcl`). The file is an input of the partition's ECO stages and of the cluster's route stage, so the mend waits for a full rebuild; sign-off's routing and lvs checks judge every layout meanwhile.
- **Release run time.** The release run took 6 h 14 min on this machine, partly while other work shared it, against the aim of under five hours; about 4 h 56 min when it had the machine alone ([signoff-all-1](runs/signoff-all-1.rst)). The cluster's detailed route at 8 threads is the longest step.
- **Scan input reference of flat timing.** The flat run takes the core scan inputs' delays against a register near the mean clock arrival of all the flat cluster's registers, 16.9 ps earlier at FF than the top register that the cluster's own timing uses. The flow's hold rounds see only the latter. Since 5b1451d revision A's last hold round gives the top's first scan flip-flops 15 ps for it; revision B's round does not, and its flat margin in shift mode at FF, +5.1 ps ([signoff-all-5](runs/signoff-all-5.rst)), rests on revision A's cells.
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
