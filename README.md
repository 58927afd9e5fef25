# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A runs at 1.02 GHz (980 ps) and revision B, made from A's routed databases by timing ECO, at 1.06 GHz (943 ps).

![routed cluster, revision A, run signoff-all-1](runs/signoff-all-1.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and registers) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking, budgets). [doc/integration.rst](doc/integration.rst) describes the hand-off views, [doc/verification.rst](doc/verification.rst) the benches, coverage and mutants, and [doc/design_review.rst](doc/design_review.rst) the review of the plan. [runs/index.rst](runs/index.rst) lists every run with its record.

## Status

All four configurations were built from the committed files by one `make signoff` run, [signoff-all-1](runs/signoff-all-1.rst), at 2fb4724 in a work tree (not from a clean clone). Revision B of the cluster failed its first sign-off on `[frozen]` placement; it was rebuilt from its path hold round at bf27f45 and signed off again. Each verdict is from one whole `signoff run`, recorded in `runs/signoff.csv`.

| Configuration | Sign-off | Setup at SS | Hold at FF |
|---|---|---|---|
| `signoff/pcv_partition.toml` (980 ps) | SIGNOFF PASS | +6.1 ps | +6.0 ps |
| `signoff/pcv_partition_b.toml` (943 ps) | SIGNOFF PASS | +5.3 ps | +6.0 ps |
| `signoff/pcv_cluster.toml` (980 ps) | SIGNOFF PASS | +29.0 ps | +6.0 ps |
| `signoff/pcv_cluster_b.toml` (943 ps) | SIGNOFF PASS | +30.2 ps | +6.0 ps |

The project's own checks in that run, each seen to fail on a damaged input, all pass: flat timing of the cluster through the partitions' netlists at SS and FF in both modes (revision A in `make signoff`; revision B after its second sign-off, all four runs pass), scan shift of every chain (20 in the partition, 170 in the cluster, both revisions), the four-state reset simulation, the floorplan check, the clock-pin slew report, the targets check, revision B's equivalence per round at both levels, and the hand-off views (32 checks for each level and revision).

## Targets and measured results

Every figure is from run [signoff-all-1](runs/signoff-all-1.rst), at 2fb4724 with revision B of the cluster at bf27f45: sign-off's report for the timing, drop, power and skew rows, `make targets` and `make clock-report` for the rest.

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
| port skew | 5% of the period | partition 40.2 ps, cluster 20.0 ps | 40.2 ps, 20.0 ps |
| clock-pin slew at TT | 60 ps on every clock pin | partition 53.8 ps; cluster 50.0 ps (registers), 38.5 ps (clock gates), 29.1 ps (partition clock pins) | partition 53.8 ps, cluster 50.0 ps |

DRC is run by sign-off on a sample of windows (36 of the partition's 176, 346 of the cluster's 1,728), and "clean" means clean on those windows. Memory timing is an estimate at every corner: the SRAMs have typical views only, and their arcs are scaled by ratios measured on ASAP7's own cells.

## Open

- **Release 1.0 is not run.** No sign-off so far came from one clean-clone `make signoff`. The verdicts above come from [signoff-all-1](runs/signoff-all-1.rst), run in a work tree whose partition had been routed by `make route` just before, and revision B of the cluster was rebuilt at bf27f45 after its first sign-off failed `[frozen]` placement (a hold buffer of revision A grown and moved 0.108 um by the path hold round) and signed off again outside `make signoff`. Wall time from an empty `build/` was about 4 h 56 min on this machine (partition A 1 h 40 min to GDS, cluster A 1 h 51 min at 8 threads, the two cluster sign-off runs 47 and 49 min side by side), within the five hours that one session allows with little to spare.
- **Surviving mutants.** Three mutants survive the benches, each argued in [doc/verification.rst](doc/verification.rst): a select bit that Verilator's two-state model cannot show, a reserved table bit, and a history valid bit that no port can see.
- **Estimates.** Memory timing and power rest on the SRAMs' typical views, scaled to SS and FF by ratios measured on ASAP7's own cells. The partition's timing views and the cluster's carry no OCV (`write_timing_model` drops derates; the partition's views widen each input's checks by what the derates take, see [doc/integration.rst](doc/integration.rst)).
- **DRC sampling.** Sign-off's deck runs on a drawn sample of windows; "clean" means clean on those windows.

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
