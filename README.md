# similaun-pcv

similaun-pcv is the ingress checksum and length validator cluster of a 25.6 Tb/s switch ASIC, in ASAP7. A cluster, `pcv_cluster`, is eight copies of the hardened partition `pcv_partition` and a top that holds the AHB-Lite slave, the table-write broadcast and the drop counters. Each partition takes one 512-bit beat per core cycle on its west edge, checks the IPv4, UDP and TCP checksums and the IP and UDP lengths of every packet in three lanes, and gives the beat with its flags and a drop bit on its east edge seven cycles later. Revision A is signed off at 1.02 GHz (980 ps) and revision B, made from A's routed database by timing ECO, at 1.06 GHz (943 ps).

![routed cluster, run cluster-route-6](runs/cluster-route-6.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and registers) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocking and budgets). [doc/integration.rst](doc/integration.rst) describes the hand-off views, [doc/verification.rst](doc/verification.rst) the benches, coverage and mutants, and [doc/design_review.rst](doc/design_review.rst) the review of the plan. [runs/index.rst](runs/index.rst) lists every run with its record.

## Status

| Configuration | Layout (run, scripts) | Sign-off |
|---|---|---|
| `signoff/pcv_partition.toml` | [partition-eco-2](runs/partition-eco-2.rst), c630b0f | SIGNOFF PASS at 705f718 |
| `signoff/pcv_partition_b.toml` | [partition-b-eco-2](runs/partition-b-eco-2.rst) | SIGNOFF PASS at 705f718 |
| `signoff/pcv_cluster.toml` | [cluster-route-6](runs/cluster-route-6.rst), 9544ddc | SIGNOFF PASS at d5765e3 |
| `signoff/pcv_cluster_b.toml` | [cluster-b-eco-3](runs/cluster-b-eco-3.rst), d5765e3 | SIGNOFF PASS at d5765e3 |

Each verdict is from one whole `signoff run`, recorded in `runs/signoff.csv`. The two cluster verdicts were given under the functional constraints of d5765e3, which still timed the core scan inputs in func mode.

Open:

- **Flat timing at FF in func mode**, both revisions (`signoff/pending`): hold -14.6 ps on 15 endpoints of cluster-route-6, 13 of them scan inputs and 2 the ingress `in_valid[7]` and `in_valid[3]` (-6.2 and -3.1 ps). The cause and the fix are in [cluster-b-eco-3](runs/cluster-b-eco-3.rst) and [doc/plan.rst](doc/plan.rst) (Clocking). Since a56bbb7 the functional constraints cut every path from the core scan inputs, which shift mode times. Run [cluster-route-7](runs/cluster-route-7.rst) levelled revision A to the partitions' measured register latency and added the views' missing hold terms at the partition clock pins, and was stopped. Its first hold round, run again with bb08976, passes flat hold at FF (+2.9 ps) but misses flat setup at SS by 26.4 ps on `in_valid[0]`, whose hold buffer the view's missing setup derates hid. Since 248f34a the partition's views carry the derates pin by pin, and the cluster is being built again from its floorplan on them. The first such build, [cluster-route-8](runs/cluster-route-8.rst), stopped in its first hold round: the flow constraints' case analysis on `scan_en` had left its tree unbuffered (2,777 pins, 98 ns of slew). db3fbc6 buffers it, and the next build, [cluster-route-9](runs/cluster-route-9.rst), reached detailed routing with one spacing violation against partition 4's east edge that its reroute rounds did not clear. Revision B must then be rebuilt on the new database.
- **Clock gate slew.** `make clock-report` fails on both signed-off cluster layouts at `u_cfg_chain/g_stage[6].u_gate/u_icg/CLK`, 162.7 ps at TT against 60 ps ([clock-slew-1](runs/clock-slew-1.rst)). One buffer on its net took it to 69.9 ps in cluster-route-7, and the slew stage now puts two there.
- **Release 1.0.** No sign-off so far came from one clean `make signoff`. Summed from the stage times of the latest runs, its longest chain (partition A, cluster A, cluster B, cluster B's sign-off) takes about eight to ten hours on this machine, against the five that one session allows. Most of it was detailed routing of the ECO stages and rounds, each of which swept the whole block one to four times for a few hundred changed nets. The cluster's ECO stages now route their nets in a session of their own with all other wires fixed ([runs/cluster-eco-route-1.rst](runs/cluster-eco-route-1.rst): cluster-route-7's first hold round in 34 CPU minutes of routing against 5 h 21 min), and so do revision B's cluster rounds ([runs/cluster-b-eco-route-1.rst](runs/cluster-b-eco-route-1.rst): the setup and hold rounds in 631 and 200 s against 4,878 and 2,448 s at 4 threads). In that run the path hold round stopped before routing, because its endpoint parsing escapes the bus index of a partition pin (FLW-1951). The partition's rounds still sweep the whole block, and a second full pass follows a pin without access (DRT-1231).

Known weaknesses: revision A's setup margin is 1.5 ps at SS at sign-off (`scan_in[160]` into `u_bcast/data[9]`, a path that the new functional constraints no longer time). Three mutants survive the benches, each argued in [doc/verification.rst](doc/verification.rst). Each partition ECO round routes its changes in full detailed-route passes over the whole block, and a pin without access (DRT-1231) costs a second pass. The cluster's ECO stages judge their merged wiring with `check_drc`, which finds about a thousand violations on one net alone on a routed cluster that the router passes, so violations on one spliced net alone are counted but do not stop a stage. Memory timing at every corner is an estimate: the SRAMs have typical views only, and their arcs are scaled by ratios measured on ASAP7's own cells. `write_timing_model` drops every derate, so the partition's views widen each input's checks by what the derates take from its own paths, and their output arcs and the cluster's views carry no OCV.

## Targets and measured results

| Target | Specification | Revision A | Revision B | Runs |
|---|---|---|---|---|
| core clock | 980 ps (A), 943 ps (B) at SS | setup +1.4 ps (partition), +1.5 ps (cluster) | +3.2 ps (partition), +10.6 ps (cluster) | partition-eco-2, cluster-route-6, partition-b-eco-2, cluster-b-eco-3 |
| hold | 8 ps uncertainty, SS and FF | +2.3 ps FF, +9.3 ps SS (partition); +6.2 ps FF, +8.3 ps SS (cluster); flat -14.6 ps FF func | +2.3 ps FF (partition); +6.2 ps FF, +8.3 ps SS (cluster); flat -14.6 ps FF func | as above |
| throughput | 522 Gb/s at 980 ps, 543 Gb/s at 1.06 GHz | 522.45 Gb/s, one beat per cycle | 542.95 Gb/s | sign-off goals |
| latency | constant, at most 10 cycles | 7 cycles on every beat of both benches | the same | CI benches |
| partition utilization | 52% at RTL freeze | 51.7% at placement | unchanged | partition-route-4, `make targets` |
| partition outline | 1.5 to 1 | 157.95 x 105.30 um (16,632 um2, goal at most 16,633) | unchanged | partition-eco-2, partition-b-eco-2 |
| SLVT share | at most 28% per level | partition 15.8%, cluster top 11.0% of the final netlists | 15.9%, 11.0% | `make targets` |
| scan chains | at most 400 flops | 170 chains, longest 389, every chain shifted by simulation | the same chains | `make scan-shift-cluster`, `make cluster-b-scan-shift` |
| channels | at most 12 um | 10.09 um | unchanged | `make targets` |
| revision B changes | at most 5% of each level's instances, nothing frozen | | partition 139 of 2,476 allowed, cluster 23 of 1,371; 0 frozen changes; every round proved equal to A's netlist | partition-b-eco-2, cluster-b-eco-3 |
| static IR drop | 0.5% partition, 2.5% cluster | 0.355% / 0.315%; 1.93% / 1.95% (VDD / VSS) | 0.365% / 0.324%; 1.99% / 2.01% | sign-off |
| power at SS | | partition 58.1 mW, cluster 470.9 mW (memory power an estimate) | 60.0 mW, 486.2 mW | sign-off |
| port skew | 5% of the period | partition 44.0 ps, cluster 29.4 ps | partition 44.0 ps, cluster 29.4 ps | sign-off |
| clock-pin slew | 60 ps at TT on every clock pin | partition 54.9 ps; cluster 162.7 ps at one clock gate, 46.3 ps at the registers | the same | clock-slew-1 |

DRC is run by sign-off on a sample of windows (36 of the partition's 176, 346 of the cluster's 1,728), and "clean" means clean on those windows.

## Building and signing off

The project needs the installed tools only: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout with its Python module (`$PYTHON_EXE`), and the sign-off command `signoff`, which is the project's sign-off. Nothing is signed off unless `signoff run` ends in SIGNOFF PASS.

    make test          # what CI runs: lock, design, bench, coverage and mutant checks of both levels,
                       # the partition through placement, the early sign-off runs and the floorplan check
    make signoff       # both levels at both revisions from the committed files, the four sign-off
                       # runs, every own check and the hand-off views (scripts/signoff_all.sh)
    make all           # partition revision A through GDS and its views
    make cluster-gds   # cluster revision A through GDS, on the partition views
    make partition-b   # partition revision B: ECO rounds on revision A's final database
    make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps   # cluster revision B
    make handoff       # hand-off views of both levels at both revisions, checked

The own checks, each seen to fail on a damaged input: `make flat-timing` and `make cluster-b-flat-timing` (flat timing of the cluster through the partitions' netlists), `make scan-shift`, `make scan-shift-cluster` and `make cluster-b-scan-shift` (every chain shifted by simulation), `make reset-xcheck` (four-state reset simulation), `make check-floorplan`, `make clock-report` and `make targets`. `build/` holds every result and is rebuilt from committed files. A stage reruns only when the content of its inputs changes. Never pass `THREADS=` on a command line for a build that should be reused: it enters the partition's synthesis stamp.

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
