The top's first scan flip-flops with a higher hold target: all four configurations signed off, flat timing met
==============================================================================================================

``SIGNOFF_RECORD=1 make signoff`` (``scripts/signoff_all.sh``) in a work tree
at 1963299, on the build folder of :doc:`signoff-all-4`, which held a trial of
the change below on cluster A. The last hold round of cluster A now takes the
top's first scan flip-flops to 15 ps of hold at FF (5b1451d, 1963299). The
run built cluster A again from that round, made revision B from it, signed
off all four configurations (SIGNOFF PASS) and ran every own check. All of
them pass; flat timing of revision B had to be run a second time, by hand,
after the kernel stopped two of its sessions for lack of memory. Both
clusters were then signed off under the release bars as well. This is not
the release run of a clean checkout.

Changes
-------

- 5b1451d, ``flow/cluster/eco_path_hold.tcl`` (stage ``5_7_hold`` of cluster
  A, ``3_path_hold`` of cluster B): in revision A, the first flip-flop
  behind each of the top's core scan inputs whose hold slack at FF is under
  15 ps joins the round's endpoints with that target instead of 6 ps. The
  flat run of :doc:`signoff-all-4` launched the core scan inputs 16.9 ps
  earlier than the cluster's own timing and missed hold there by 2.6 ps, on a
  path that the round had left at +6.4 ps. Revision B's round keeps 6 ps: in
  the trial at the end of :doc:`signoff-all-4`, the higher target there added
  a hold buffer that could not be legalized among revision A's fixed cells.
- 5b1451d, ``scripts/signoff_all.sh``: a cluster's sign-off starts once its
  partition's sign-off has ended, since its levels check reads that folder
  (the levels failure of :doc:`signoff-all-4`'s first run). The rebuilt
  cluster was ready after 10 minutes, long before the partitions' sign-offs.
- 1963299: the partition test of the new code was a bare word in a Tcl
  expression. The first start of this run, at 5b1451d, stopped in
  ``5_7_hold`` after 83 s on ``invalid bareword "isBlock"``; that start was
  stopped by hand, with the partition sign-offs five minutes in, and the run
  started again at 1963299.
- df41b52, after this run: the two flat timing steps take turns under a
  lock (see Flat timing below). It changes no layout.

Step times and results
----------------------

``build/signoff_all/times.txt`` and ``results.txt``:

.. code-block:: text

   partition                     2 s  exit 0
   cluster-synth                 2 s  exit 0
   partition-b                   2 s  exit 0
   partition-b-equiv           138 s  exit 0
   cluster                     623 s  exit 0
   cluster-b                   622 s  exit 0
   cluster-b-equiv             115 s  exit 0
   signoff-partition-b        1723 s  exit 0
   signoff-partition          1740 s  exit 0
   reset-xcheck                  5 s  exit 0
   scan-shift                  145 s  exit 0
   check-floorplan              10 s  exit 0
   signoff-cluster-b          3434 s  exit 0
   signoff-cluster            3477 s  exit 0
   flat-timing-b               311 s  exit 2
   flat-timing                 320 s  exit 0
   scan-shift-cluster-b        559 s  exit 0
   scan-shift-cluster         1089 s  exit 0
   clock-report                 89 s  exit 0
   clock-report-cases           76 s  exit 0
   targets                      11 s  exit 0
   targets-cases                17 s  exit 0
   handoff                     237 s  exit 0

   PASS partition-b-equiv
   PASS cluster-b-equiv
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS reset-xcheck
   PASS scan-shift
   PASS check-floorplan
   SIGNOFF PASS pcv_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL flat-timing-b, see build/signoff_all/flat-timing-b.log
   PASS flat-timing
   PASS scan-shift-cluster-b
   PASS scan-shift-cluster
   PASS clock-report
   PASS clock-report-cases
   PASS targets
   PASS targets-cases
   PASS handoff

``make signoff`` ended with exit 2, for ``flat-timing-b`` alone, which
failed because two of its sessions were killed, not on a slack (below).
``runs/signoff.csv`` is the ``--record`` output of this run's four
sign-offs.

Cluster A from its last hold round
----------------------------------

``make cluster-gds CLUSTER_THREADS=8`` ran the two stages whose inputs
changed (623 s). The round found six of the top's first scan flip-flops
under 15 ps, besides the two endpoints under 6 ps that the round of
:doc:`signoff-all-4` had mended:

.. code-block:: text

   eco: 2 endpoints under 6.0 ps at FF
   eco: 6 first scan flip-flops of the top under 15.0 ps at FF
   eco: u_counters/g_part[4].g_counter[2].count_q[6]$_SDFF_PN0_/SI: hold at FF 6.4 to 20.4 ps, setup at SS 62.1 to 85.0 ps; hold16961 HB4xp67 R to SL; ...
   eco: 9 hold buffers added
   eco: 27 new or resized cells
   eco: routed in 211 s and 1 rounds, 42 nets spliced
   router violations: 0
   eco: u_counters/g_part[4].g_counter[2].count_q[6]$_SDFF_PN0_/SI extracted: hold at FF 23.8 ps, setup at SS 77.0 ps

After extraction the six ended at 15.0 to 34.5 ps of hold at FF
(``u_reset_sync/u_sync/stage1`` 17.3, ``g_counter[3].count_q[29]`` of part
0 16.0, ``g_counter[4].count_q[26]`` and ``count_q[17]`` of part 5 20.3 and
15.0, ``u_bcast/row[2]`` 34.5 ps), each with at least 46.4 ps of setup at
SS. Each line is the same as in the trial of :doc:`signoff-all-4`.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Changes
     - Wall time
   * - ``5_7_hold``
     - +21.6
     - +6.0
     - 9 hold buffers added, 27 new or resized cells, 42 nets spliced in 1 round
     - 357 s
   * - ``final``
     - +23.0
     - +6.0
     - 26,388 cells, 8 partitions, 14,545 taps, 80,368 decaps, 15,749 fillers
     - 240 s

Figures are the flow's own, not sign-off's. The GDS took 23 s.

.. image:: signoff-all-5.png

Revision A of the cluster, final database of this run, drawn from its DEF
with ``flow/scripts/route_picture.py``.

Cluster B
---------

``make cluster-b`` (4 threads, 622 s) on cluster A's new final database and
partition B's views. The setup round made 21 swaps on 21 paths and placed
no new cell; the hold round and the path hold round, which found no endpoint
under its floor or target, changed nothing more. 21 of revision A's 26,388
cells touched (limit 1,319), 3,231 cells SLVT (12.2%). The flow's
final figures are +18.3 ps setup at SS and +6.0 ps hold at FF. The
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

The partitions' layouts did not change, and their figures are those of
:doc:`signoff-all-4`. The clusters' timing, power and drop figures are also
the same to the digits shown; the worst paths were not compared with those
of that run. The cluster's cell area is 3,176.7 um2 (3,175.98 in
:doc:`signoff-all-4`), its wire length 526,121 um. The frozen check of
revision B counted 0 cells added and 21 resized, and no other change. Port
skew is 8.8 ps on ``core_clk`` (limit 49 ps, 47.15 ps in revision B) and 39.1
ps on ``fabric_clk`` (limit 100 ps) in func mode at SS. Memory power and
timing rest on the SRAMs' typical views and are estimates.

Flat timing
-----------

Both cluster sign-offs ended within a minute of each other, so both flat
timing steps started together, each with five OpenSTA sessions of about 6
GB. The kernel's OOM killer stopped two of revision B's (SS in shift mode
and FF in func mode); the step then failed, as it must for a run without a
result. ``make cluster-b-flat-timing CLUSTER_BUILD=build/pcv_cluster_b/a_stamps``
was run again by hand once revision A's step had ended, on the same files
(261 s, exit 0). df41b52 makes the two steps take turns.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B (second start)
   * - SS, func
     - setup +8.5, hold +22.3 ps, PASS
     - setup +7.7, hold +22.3 ps, PASS
   * - SS, shift
     - setup +1,665.9, hold +22.3 ps, PASS
     - setup +1,665.9, hold +22.3 ps, PASS
   * - FF, func
     - setup +284.3, hold +5.2 ps, PASS
     - setup +263.2, hold +5.2 ps, PASS
   * - FF, shift
     - setup +2,402.4, hold +6.1 ps, PASS
     - setup +2,403.5, hold +5.1 ps, PASS
   * - damaged partition parasitics
     - FAIL, as it must
     - FAIL, as it must

The worst scan input path at FF in shift mode is now ``scan_in[161]`` into
``u_counters/g_part[5].g_counter[4].count_q[17]`` in revision A (+6.1 ps),
and ``scan_in[163]`` into ``u_counters/g_part[3].g_counter[1].count_q[29]``
in revision B (+5.1 ps), the endpoint that revision B's flow had at 12.9 ps
in the trial and that its round left alone here. ``scan_in[168]``, which
failed in :doc:`signoff-all-4`, is no longer the worst of either.

``scan_en`` in the flat shift runs, against a change at 40% to 60% of the
10 ns shift period at the port: setup +1,731.1 ps at SS and +2,448.1 ps at
FF, to ``g_partition[0].u_partition/g_bank[6].u_gate/u_icg/SE``; hold
+3,945.8 ps at SS, and at FF +3,931.1 ps (A) and +3,932.3 ps (B), to a
counter flip-flop's scan enable in the top.

Other checks
------------

Scan shift passed on all 170 chains of both cluster revisions (1,089 s and
559 s) and on the partition's 20. ``make targets``: cluster SLVT share 12.2%
(3,231 of 26,388 cells, both revisions), longest chain 389 flops of 170,
channels 10.09 um; revision B touched 21 of 26,388 cells. ``make
clock-report``: cluster clock-pin slew at TT at most 45.4 ps on registers,
32.2 ps on clock gates and 29.0 ps on partition clock pins, both revisions.
``make handoff``: 32 checks passed for each level and revision; the hand-off
constraints read the sign-off slacks at SS in func mode (cluster +17.0 /
+25.6 ps setup, +22.3 ps hold), and the cluster views' insertion delays are
those of :doc:`signoff-all-4` to 0.1 ps.

The clusters under the release bars
-----------------------------------

After ``make signoff`` and the second flat run of revision B, both cluster
configurations were run under the release bars, side by side, each with 6
threads into a folder of its own and without ``--record``, on the same
layouts:

.. code-block:: text

   signoff run -j 6 --release signoff/pcv_cluster.toml --out build/signoff/pcv_cluster.release      (3,380 s)
   signoff run -j 6 --release signoff/pcv_cluster_b.toml --out build/signoff/pcv_cluster_b.release  (3,357 s)

   SIGNOFF PASS pcv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcv_cluster_b: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each run's main figures with the ones that this
run's ``--record`` had written to ``runs/signoff.csv``, and every one
matched. Together with the partitions' runs under the release bars in
:doc:`release-1.0` (their layouts have not changed since), all four
configurations have now passed them.

A second whole run, at e3b51a3
------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran once more in the same work tree at
e3b51a3, which holds df41b52, with nothing changed by hand while it ran.
Every layout was current (``make`` found nothing to do), and the run
repeated every sign-off and own check on them:

.. code-block:: text

   partition                     2 s  exit 0
   cluster-synth                 2 s  exit 0
   partition-b                   2 s  exit 0
   cluster                       3 s  exit 0
   cluster-b                     4 s  exit 0
   cluster-b-equiv             104 s  exit 0
   partition-b-equiv           126 s  exit 0
   signoff-partition          1549 s  exit 0
   reset-xcheck                  6 s  exit 0
   signoff-partition-b        1603 s  exit 0
   scan-shift                  126 s  exit 0
   check-floorplan              11 s  exit 0
   signoff-cluster            3738 s  exit 0
   signoff-cluster-b          3789 s  exit 0
   flat-timing                 332 s  exit 0
   flat-timing-b               603 s  exit 0
   scan-shift-cluster-b        670 s  exit 0
   scan-shift-cluster         1337 s  exit 0
   clock-report                132 s  exit 0
   clock-report-cases          108 s  exit 0
   targets                      14 s  exit 0
   targets-cases                19 s  exit 0
   handoff                       4 s  exit 0

   PASS cluster-b-equiv
   PASS partition-b-equiv
   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS reset-xcheck
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan-shift
   PASS check-floorplan
   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcv_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS flat-timing
   PASS flat-timing-b
   PASS scan-shift-cluster-b
   PASS scan-shift-cluster
   PASS clock-report
   PASS clock-report-cases
   PASS targets
   PASS targets-cases
   PASS handoff

The two flat timing steps took turns under the lock: revision B's step
waited for revision A's, and its 603 s include that wait. Both passed, with
the figures of the first run (shift mode at FF: scan inputs +6.1 ps in A,
+5.1 ps in B). The ``--record`` output was identical to the file committed
with this record. ``make signoff`` ended with exit 0, every line SIGNOFF PASS or PASS.
The hand-off step found nothing to redo (4 s): its inputs had not changed
since the first run.
