The error flag across a fabric reset: all four configurations signed off
=======================================================================

Two runs of ``SIGNOFF_RECORD=1 make signoff`` (``scripts/signoff_all.sh``)
in a work tree, on the build folder of :doc:`signoff-all-3`, which had
survived the change of session. The first, at 410ff9f, found every layout
current and ran the sign-offs and checks on them: both cluster sign-offs
failed. f5310ce mends the two causes, and the second run, at f5310ce, built
cluster A again from its first hold round, made revision B from it, and
signed off all four configurations (SIGNOFF PASS). The project's flat timing
of both clusters fails by 2.6 ps of hold in shift mode at FF; every other own
check passes. This is not the release run of a clean checkout.

First run, at 410ff9f
---------------------

The partitions and cluster A were current (``make`` found nothing to do);
cluster B was built again from cluster A's final database of 2bfb7b7 (637 s)
and its rounds' equivalence passed. Both partition sign-offs passed with the
figures of :doc:`signoff-all-3` (1,864 s and 1,699 s), and so did
``reset-xcheck``, ``scan-shift`` and ``check-floorplan``. Both cluster
sign-offs failed:

.. code-block:: text

   SIGNOFF FAIL pcv_cluster (not signed off): 25 passed; failed: crossings, routing, lvs, levels; ...
   SIGNOFF FAIL pcv_cluster_b (not signed off): 26 passed; failed: crossings, routing, lvs, levels; ...

- **crossings.** ``u_bcast.interrupted`` (``core_clk``) into
  ``u_ahb_slave.u_interrupted_sync.stage1`` (``fabric_clk``), the new flag of
  9f67dce, had no ``[[crossing]]`` entry. Shift mode, where ``scan_en`` is now
  an input with a budget instead of a constant, is now searched for
  crossings, and there ``core_rst_n`` reaches the nine distribution registers
  ``u_reset_sync.rst_n_out`` past the synchronizer (``scan_mode`` at 1),
  which no entry listed: 11 crossings in all.
- **lvs and routing.** One short: ``net14366 to the inside of
  u_counters/g_part[3].g_counter[4].count_q[3]$_SDFF_PN0_ to
  u_count_read/_0374_``. Revision B's routing check gave it as two M2 shorts
  between that flip-flop and the two nets at (58.23, 934.35) um. The
  further try for shorts against the power grid (56510e3) had moved the
  flip-flop 1.3 um, to x = 57.888 um, under the M2 wires of two nets that
  kept them. The stage's merged check had seen both violations but counted
  them "elsewhere": it reads a report line's names as a Tcl list, which drops
  the escapes of ``g_part\[3\]``, so the name no longer matched the changed
  cell.
- **routing of cluster A.** The rules check ended with ``openroad exited
  with -9`` on one tile: the kernel's OOM killer stopped it (7.9 GB) while
  both cluster and both partition sign-offs ran at once.
- **levels.** "pcv_partition: no run of its own has judged this GDS". The
  partition's sign-off was running again beside the cluster's, in the folder
  that the check reads, so that folder held no finished run. In the second
  run the partition sign-offs ended before the cluster's began, and the
  check passed.

This run's last steps (clock report, targets, hand-off views) were still
running on the old cluster databases when the second run began; they wrote
into the same ``times.txt`` and ``results.txt``, whose first lines below
are theirs.

f5310ce
-------

- ``flow/cluster/power_shorts.tcl``: after the moved cells are legalized,
  every signal net with a wire or via on M1 or M2 over a moved cell's box
  loses its wires and is routed again with the others. On 2bfb7b7's final
  database the search finds ``net14366`` and ``u_count_read/_0374_`` over the
  flip-flop, with three other nets (2.6 s for all nets).
- ``signoff/pcv_cluster.toml`` and ``pcv_cluster_b.toml``: a synchroniser
  entry for ``u_bcast.interrupted``, and a shift-mode entry of scheme other
  for ``core_rst_n``, which comes first in that mode. ``signoff run --only
  crossings`` on revision B's layout then passed, 13 of 13 items.
- ``doc/integration.rst``: the tester holds ``core_rst_n`` constant while
  the chains shift and capture, which that entry rests on.

The escape fault of the merged check itself (``eco_check`` in
``flow/scripts/eco_common.tcl``) is not mended: that file is an input of the
partition's ECO stages and of the cluster's route stage, and a change would
build both again. It stays listed in the README.

Second run, at f5310ce
----------------------

``build/signoff_all/times.txt`` and ``results.txt``; the lines above
``partition-b-equiv`` in the first block and above ``SIGNOFF PASS
pcv_partition`` in the second are the first run's:

.. code-block:: text

   cluster-synth                 2 s  exit 0
   partition                     2 s  exit 0
   partition-b                   2 s  exit 0
   clock-report-cases           89 s  exit 0
   targets                      12 s  exit 0
   targets-cases                16 s  exit 0
   partition-b-equiv           116 s  exit 0
   handoff                     716 s  exit 0
   signoff-partition          1547 s  exit 0
   reset-xcheck                  5 s  exit 0
   signoff-partition-b        1665 s  exit 0
   scan-shift                  141 s  exit 0
   check-floorplan               8 s  exit 0
   cluster                    2968 s  exit 0
   cluster-b                   535 s  exit 0
   cluster-b-equiv              95 s  exit 0
   signoff-cluster            3233 s  exit 0
   flat-timing                 328 s  exit 2
   signoff-cluster-b          3349 s  exit 0
   flat-timing-b               276 s  exit 2
   scan-shift-cluster-b        563 s  exit 0
   scan-shift-cluster         1174 s  exit 0
   clock-report                106 s  exit 0
   clock-report-cases          100 s  exit 0
   targets                      13 s  exit 0
   targets-cases                17 s  exit 0
   handoff                     186 s  exit 0

   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS reset-xcheck
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan-shift
   PASS check-floorplan
   PASS cluster-b-equiv
   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL flat-timing, see build/signoff_all/flat-timing.log
   SIGNOFF PASS pcv_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL flat-timing-b, see build/signoff_all/flat-timing-b.log
   PASS scan-shift-cluster-b
   PASS scan-shift-cluster
   PASS clock-report
   PASS clock-report-cases
   PASS targets
   PASS targets-cases
   PASS handoff

``make signoff`` ended with exit 1, for the two flat-timing steps.
``runs/signoff.csv`` is the ``--record`` output of this run's four sign-offs.

Cluster A from its first hold round
-----------------------------------

``make cluster-gds CLUSTER_THREADS=8`` ran the stages whose inputs f5310ce
changed (2,968 s). The first hold round ran as in :doc:`signoff-all-3` up to
the further try, which moved the same six cells to the same places, and then
routed again 26 nets with wires over them besides the named nets and the
moved cells' own:

.. code-block:: text

   eco: nets with wires on M1 or M2 over the moved cells, routed again: counts\[168\], u_count_read/_0377_, ...
       ..., u_count_read/_0374_, ..., net14366, ...
   eco: 44 nets without wires after global routing
   merged check: 19800 um2 in 38 boxes in 125 s; 3 violations between the ECO's nets or cells and others, 6 on a spliced net alone, 276 elsewhere
   eco: round 1, 5 nets routed again: u_count_read/_0072_, u_counters/_00968_, u_count_read/net15492, net14366, u_counters/_04303_
   merged check: 19800 um2 in 38 boxes in 116 s; 0 violations between the ECO's nets or cells and others, 6 on a spliced net alone, 273 elsewhere
   eco: routed in 707 s and 2 rounds, 47 nets spliced
   router violations: 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Changes
     - Wall time
   * - ``5_4_hold``
     - +10.3
     - +4.3
     - 356 new or resized cells; 47 nets spliced by the further try
     - 2,263 s
   * - ``5_5_hold``
     - +9.9
     - +4.3
     - 8 nets spliced in 1 round
     - 214 s
   * - ``5_6_slew``
     - +10.9
     - +4.3
     - no net without wires
     - 140 s
   * - ``5_7_hold``
     - +21.6
     - +6.0
     - 3 new or resized cells, 6 nets spliced in 1 round
     - 142 s
   * - ``final``
     - +22.6
     - +6.0
     - 26,381 cells, 8 partitions, 14,545 taps, 80,368 decaps, 15,750 fillers
     - 188 s

Figures are the flow's own, not sign-off's. The GDS took 18 s.

.. image:: signoff-all-4.png

Revision A of the cluster, final database of this run, drawn from its DEF
with ``flow/scripts/route_picture.py``.

Cluster B
---------

``make cluster-b`` (4 threads, 535 s) on cluster A's new final database and
partition B's views: the setup round made 22 swaps on 23 paths and placed 2 new cells, and the
hold and path hold rounds changed nothing more. 25 of 26,381 cells of
revision A touched (limit 1,319), 3,208 of 26,383 cells SLVT (12.2%); the
flow's final figures are +21.1 ps setup at SS and +6.0 ps hold at FF. The
equivalence of each round with the synthesized netlist passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Shift mode, setup at SS
     - Power
     - IR drop VDD / VSS
   * - ``pcv_partition`` (980 ps)
     - SIGNOFF PASS
     - +6.1 ps
     - +6.0 ps
     - +2,166.8 ps
     - 58.1 mW
     - 0.355% / 0.315%
   * - ``pcv_partition_b`` (943 ps)
     - SIGNOFF PASS
     - +5.3 ps
     - +6.0 ps
     - +2,166.8 ps
     - 60.0 mW
     - 0.365% / 0.324%
   * - ``pcv_cluster`` (980 ps)
     - SIGNOFF PASS
     - +17.0 ps
     - +5.8 ps
     - +1,670.2 ps
     - 470.7 mW
     - 1.93% / 1.95%
   * - ``pcv_cluster_b`` (943 ps)
     - SIGNOFF PASS
     - +25.6 ps
     - +5.8 ps
     - +1,670.2 ps
     - 486.0 mW
     - 1.99% / 2.01%

The clusters time 34,085 endpoints with 12 exceptions (31,294 and 13 in
release-1.0, before the new slave and shift mode); the partitions 40,770 with
one. Cluster port skew is 8.8 ps on ``core_clk`` (limit 49 ps) and 39.1 ps
on ``fabric_clk`` (limit 100 ps) in func mode at SS; the cluster's frozen
check of revision B counted 2 cells added and 23 resized. Memory power and
timing rest on the SRAMs' typical views and are estimates.

Flat timing
-----------

``make flat-timing`` and ``make cluster-b-flat-timing`` read both levels'
sign-off netlists and parasitics flat. Three of the four runs of each pass;
shift mode at FF fails on hold:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - SS, func
     - setup +8.5, hold +22.3 ps, PASS
     - setup +7.7, hold +22.3 ps, PASS
   * - SS, shift
     - setup +1,666.7, hold +22.3 ps, PASS
     - setup +1,665.9, hold +22.3 ps, PASS
   * - FF, func
     - setup +284.3, hold +5.2 ps, PASS
     - setup +262.1, hold +5.2 ps, PASS
   * - FF, shift
     - setup +2,402.4, hold **-2.6 ps**, FAIL
     - setup +2,402.4, hold **-2.5 ps**, FAIL
   * - damaged partition parasitics
     - FAIL, as it must
     - FAIL, as it must

The failing path, the same in both revisions:

.. code-block:: text

   Startpoint: scan_in[168] (input port clocked by core_clk)
   Endpoint: u_counters/g_part[4].g_counter[2].count_q[6]$_SDFF_PN0_
    539.2  539.2   clock network delay (propagated)
     0.7  539.9 ^ scan_in[168] (in)
    33.8  573.7 ^ hold16960/Y (HB4xp67_ASAP7_75t_R)
    12.9  586.6 ^ scan_input_168/Y (BUFx2_ASAP7_75t_L)
    46.1  632.7 ^ hold16961/Y (HB4xp67_ASAP7_75t_R)
     1.1  633.8 ^ u_counters/g_part[4].g_counter[2].count_q[6]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
   631.2  631.2   clock network delay (propagated)
     8.0  639.2   clock uncertainty
    -2.8  636.4   library hold time
           -2.6   slack (VIOLATED)

The next two, ``scan_in[165]`` and ``scan_in[162]`` into the first
flip-flops of two more of the top's chains, have +0.4 and +0.8 ps. The flat
run takes the scan inputs' delays against the register nearest the mean
clock arrival of every ``core_clk`` register of the flat cluster, 539.2 ps at
FF, where the partitions' 62,000 registers weigh most. The cluster's
sign-off sees the partitions as views and picks a register of the top
(``u_counters/g_part[0].g_counter[2].count_q[18]`` in its shift-mode
constraints at FF), and passes the path. An OpenROAD session of the
project's own on cluster A's final database, with the partition views, the
final extraction and ``constraints/cluster_shift.sdc``, launches the scan
inputs at 556.1 ps at FF, 16.9 ps later than the flat run, and gives this
path +14.4 ps; with ``constraints/cluster_flow.sdc``, whose 8 ps band the
flow's hold rounds repair against, +6.4 ps, just over the last round's
target of 6.0 ps. In release-1.0's layout the flat run passed these paths
with +7.2 ps. Closing them needs about 9 ps more delay into the first
flip-flop of each of the top's core chains, for example a higher target
for those endpoints in the last hold round, and then revision B and both
cluster sign-offs again; this run did not do it.

``scan_en`` in the flat shift runs, against a change at 40% to 60% of the
10 ns shift period at the port, on both clocks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (latest endpoint)
     - Hold (earliest endpoint)
   * - SS
     - +1,731.0 ps, to ``g_partition[0].u_partition/g_bank[6].u_gate/u_icg/SE``
     - +3,946.6 ps (A), +3,945.8 ps (B)
   * - FF
     - +2,448.1 ps, to the same clock gate
     - +3,931.1 ps

Other checks
------------

Scan shift passed on all 170 chains of both cluster revisions (1,174 s and
563 s) and on the partition's 20. ``make targets``: cluster SLVT share 12.2%
(3,207 of 26,381 cells; B 3,208 of 26,383), longest chain 389 flops of 170,
channels 10.09 um; partition figures as in :doc:`signoff-all-3`.
``make clock-report``: cluster clock-pin slew at TT at most 45.4 ps on
registers, 32.2 ps on clock gates and 29.0 ps on partition clock pins, both
revisions. ``make handoff``: 32 checks passed for each level and revision.

A trial after this run
----------------------

A change that was not landed gave the last hold round of the cluster
(``flow/cluster/eco_path_hold.tcl``, stage ``5_7_hold``) a target of 15 ps at
FF on the top's first scan flip-flops: 16.9 ps between the references, less
the flow's 8 ps band, plus 6 ps. On this run's build, cluster A's round
found six such endpoints under it, made their own hold buffers SLVT and
added seven hold buffers, routed 42 nets in one round (281 s), and each
endpoint ended at 15.0 to 34.5 ps after extraction; the final stage gave
26,388 cells, +23.0 ps setup at SS and +6.0 ps hold at FF (flow). Sign-off
of cluster A passed (SIGNOFF PASS, 3,735 s, +17.0 ps setup at SS, +5.8 ps
hold at FF), ``make scan-shift-cluster`` passed, and ``make flat-timing``
passed all four runs, shift mode at FF with +6.1 ps on ``scan_in[161]``.
Revision B's path hold round, which reads the same script, then found
``u_counters/g_part[3].g_counter[1].count_q[29]`` at 12.9 ps, added a hold
buffer next to it, and stopped when legalizing with revision A's cells
fixed: ``[ERROR DPL-0036] Detailed placement failed`` on ``hold18510`` and
the new buffer. Revision B was therefore not built or signed off with the
change, and it waits for a version that leaves revision B room, or keeps
the higher target to revision A, where revision B's flat slack on that path
would be about 4 ps.

