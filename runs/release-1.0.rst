Release 1.0: make signoff from a clean clone
============================================

The release run of 1.0. At b38ca1b, a clean clone (``git clone`` of the
repository into a new folder) with ``build/`` a link to a new, empty folder
ran ``SIGNOFF_RECORD=1 make signoff`` (``scripts/signoff_all.sh``) once, from
synthesis of both levels to the hand-off views, with nothing built before;
no file of the clone or its build was changed by hand while it ran (the two
partition sign-off runs under the release bars below only read it, into
folders of their own). It started at 22:23 UTC and ended at
04:37 UTC the next day, 6 h 14 min in all. The run's ``runs/signoff.csv`` is the one committed
with this record. b38ca1b carries the tag ``v1.0``.

While it ran, two changes landed that fold repeated script code into shared
files (:doc:`eco-shared-1`, :doc:`final-shared-1`). Both were rebuilt on the
databases of :doc:`signoff-all-1` and give the same DEF, netlist and SPEF,
byte for byte; they are not part of the release run.

.. image:: release-1.0.png

Revision A of the cluster from this run. The partition's picture from this
run is byte for byte ``signoff-all-1-partition.png``, and is not stored twice.

Step times and results
----------------------

As ``make signoff`` printed them (``build/signoff_all/times.txt`` and
``results.txt``):

.. code-block:: text

   cluster-synth                29 s  exit 0
   partition                  6631 s  exit 0
   partition-b                1029 s  exit 0
   partition-b-equiv           125 s  exit 0
   signoff-partition          1492 s  exit 0
   reset-xcheck                  4 s  exit 0
   scan-shift                  104 s  exit 0
   check-floorplan              10 s  exit 0
   signoff-partition-b        1464 s  exit 0
   cluster                   10103 s  exit 0
   cluster-b                   867 s  exit 0
   cluster-b-equiv              91 s  exit 0
   signoff-cluster            3116 s  exit 0
   flat-timing                 261 s  exit 0
   signoff-cluster-b          3154 s  exit 0
   scan-shift-cluster          981 s  exit 0
   flat-timing-b               338 s  exit 0
   scan-shift-cluster-b        474 s  exit 0
   clock-report                128 s  exit 0
   clock-report-cases           87 s  exit 0
   targets                      12 s  exit 0
   targets-cases                15 s  exit 0
   handoff                     625 s  exit 0

   PASS partition-b-equiv
   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS reset-xcheck
   PASS scan-shift
   PASS check-floorplan
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS cluster-b-equiv
   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat-timing
   SIGNOFF PASS pcv_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS scan-shift-cluster
   PASS flat-timing-b
   PASS scan-shift-cluster-b
   PASS clock-report
   PASS clock-report-cases
   PASS targets
   PASS targets-cases
   PASS handoff

Every step ended with exit 0, and ``make signoff`` ended with exit 0: all
four configurations SIGNOFF PASS and every own check PASS. Nothing failed and
nothing was left unrun. The run took 6 h 14 min, against about 4 h 56 min
for :doc:`signoff-all-1`: the partition step took 6,631 s and the cluster
step 10,103 s (5,870 s and 6,660 s then), with the same results, while other
work shared the machine during the first four hours (see the partition and
cluster sections). It is over the five hours that the run should take on
this machine, and a session of eight hours leaves little room around it.

Partition, revision A
---------------------

``make all`` (8 threads) from the RTL. Each stage gave the figures of
:doc:`signoff-all-1`, and the final DEF is identical to that run's, byte for
byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (flow)
     - Hold WNS at FF (flow)
     - Other
     - Wall time
   * - ``1_synth`` to ``3_place``
     -
     -
     -
     - 221 s
   * - ``4_cts``, after repair
     - +39.5 ps
     - +2.8 ps
     -
     - 113 s
   * - ``5_1_grt``, after repair
     - +9.2 ps
     - +5.9 ps
     - no overflow
     - 614 s
   * - ``5_2_route``
     -
     -
     - 0 violations, 0 unrouted nets
     - 2,630 s
   * - ``5_3_eco``
     - -107.4 to +11.7 ps
     - -0.1 to -29.3 ps (the stage allows -40)
     - 319 new or resized cells, 643 nets routed in 2 sessions (1,128 s),
       2 cells moved clear of the table memory; 0 violations
     - 1,236 s
   * - ``5_4_hold``
     - +11.3 ps
     - +7.0 ps
     - 372 new or resized cells, 744 nets in 3 sessions (1,126 s); 0
       violations
     - 1,233 s
   * - ``final``
     - +11.3 ps
     - +7.0 ps
     - 49,527 cells, 4 memories, 2,749 taps, 31,268 decaps, 25,171 fillers
     - 93 s
   * - views (LEF, Liberty at SS, TT and FF, register latency)
     -
     -
     - one OpenROAD session a corner
     - 479 s

The partition step took 6,631 s in all (1 h 51 min); its detailed route took
2,630 s against 2,291 s in :doc:`signoff-all-1`, while other work shared the
machine.

Partition, revision B
---------------------

``make partition-b`` (4 threads, 1,029 s): the threshold round took setup
at 943 ps from -25.7 to +10.5 ps in six passes of 124 swaps, and the sizing
and hold rounds changed nothing. No cell moved and no wire changed. 122 of
49,527 cells were touched since revision A (limit 2,476), and 7,864 (15.9%)
are SLVT. ``make partition-b-equiv`` proved every round and the final
database equal to the synthesised netlist (125 s). The final DEF is
identical to :doc:`signoff-all-1`'s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcv_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition A (980 ps)
     - Partition B (943 ps)
     - Cluster A (980 ps)
     - Cluster B (943 ps)
   * - setup at SS
     - +6.1 ps, ``u_table/bypass`` to lane 0's ``a_end_r2[7]``
     - +5.3 ps, ``u_table/u_ram/rd_out[84]`` to lane 2's ``a_end_r2[7]``
     - +29.0 ps, ``in_offset[96]`` into partition 3
     - +30.2 ps, ``in_data[3970]`` into partition 7
   * - hold at FF
     - +6.0 ps
     - +6.0 ps
     - +6.0 ps
     - +6.0 ps
   * - port skew at SS, ``core_clk``
     - 40.2 ps (at most 49.0)
     - 40.2 ps (at most 47.2)
     - 20.0 ps (at most 49.0)
     - 20.0 ps (at most 47.2)
   * - clock-pin slew at TT
     - 53.8 ps (at most 60)
     - 53.8 ps
     - 50.0 ps
     - 50.0 ps
   * - IR drop, VDD / VSS
     - 0.355% / 0.315% (at most 0.5%)
     - 0.365% / 0.324%
     - 1.93% / 1.95% (at most 2.5%)
     - 1.99% / 2.01%
   * - power at SS, workload run
     - 58.1 mW
     - 60.0 mW
     - 470.8 mW
     - 486.1 mW
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 334 of 334 / 109 of 109
     - the same
     - 523 of 523 / 195 of 196
     - the same
   * - DRC
     - 0 on the sampled windows
     - 0
     - 0 on the sampled windows
     - 0
   * - frozen changes
     -
     - 0
     -
     - 0
   * - cells
     - 49,527
     - 49,527
     - 26,888 and 8 partitions
     - 26,898
   * - wall time (threads)
     - 1,492 s (3)
     - 1,464 s (3)
     - 3,116 s (6)
     - 3,154 s (6)

Every figure equals :doc:`signoff-all-1`'s (cluster B after its rebuild
at bf27f45). Each run used ``--record``; ``runs/signoff.csv`` holds their
main figures and is committed from this run. The memory power in the power
row is an estimate.
DRC runs on the deck's sample of windows (36 of the partition's 176, 346 of
the cluster's 1,728). Memory timing and power are estimates: the SRAMs have
typical views only.

Both partitions were signed off a second time under the release bars, with
``signoff run -j 3 --release`` into folders of their own, beside the
cluster's build, after ``make signoff`` had signed them off:

.. code-block:: text

   SIGNOFF PASS pcv_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcv_partition_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Without ``--record``, the record check compared each run's main figures with
the ones that ``make signoff`` had just recorded, and passed. The clusters
were not run under the release bars: the session had no room for two more
cluster runs of about 50 minutes each. The project has no pending rows, no
extra benches and no faults of its own, which are what ``--release`` judges
differently.

Cluster, revision A
-------------------

``make cluster-gds CLUSTER_THREADS=8`` on this run's partition views, beside
revision B of the partition and the partitions' sign-off: 10,103 s in all.
The final DEF is identical, byte for byte, to the one of
:doc:`signoff-all-1`, and each stage printed that run's figures (setup
+25.1 ps and hold +6.0 ps in the flow's final stage; 26,888 cells, 8
partitions, 14,545 taps, 81,536 decaps, 17,326 fillers). Only the times
differ:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - In :doc:`signoff-all-1`
   * - ``1_synth`` to ``2_pdn``
     - 135 s
     -
   * - ``3_place``
     - 285 s
     - 160 s
   * - ``4_cts``
     - 303 s
     - 123 s
   * - ``5_1_grt``
     - 1,155 s
     - 639 s
   * - ``5_2_route``
     - 5,852 s
     - 3,947 s
   * - ``5_3_level`` to ``5_7_hold``
     - 2,191 s (493, 841, 264, 325, 268)
     - 1,560 s
   * - ``final`` and GDS
     - 198 s
     - 136 s

Placement, the tree, global route and the start of detailed routing shared
the machine with partition revision B, both partitions' sign-off runs, their
second runs under the release bars and a CI run; the first two iterations of
detailed routing took 58 minutes against 38, with the same violation
counts (8,921 and 2,218). Every ECO stage ended with 0 router violations.

Cluster, revision B
-------------------

``make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps`` (4 threads,
867 s) on cluster A's final database and revision B's partition views. The
rounds are those of :doc:`signoff-all-1` after its rebuild at bf27f45, and
the final DEF is identical to that build's, byte for byte:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Wall time
   * - ``1_setup``
     - 34 threshold swaps, 7 hold buffers, 1 resized cell kept in size;
       setup at 943 ps from -14.5 to +16.5 ps
     - 247 s
   * - ``2_hold``
     - 2 hold buffers; hold at FF from -3.1 to +5.5 ps
     - 224 s
   * - ``3_path_hold``
     - revision A's ``hold18833`` from RVT to SLVT and a new SLVT hold
       buffer ``hold_path_019242`` (HB2xp67) before ``u_bcast/data[84]``'s
       scan input: hold there from 5.5 to 9.9 ps, no cell of revision A
       resized
     - 189 s
   * - ``final`` and GDS
     - 26,898 cells
     - 202 s

The rounds counted 46 of 26,888 cells of revision A touched before the path
hold round (limit 1,344) and 3,053 of 26,897 cells SLVT (11.4%).

Flat timing
-----------

``make flat-timing`` (261 s) reads both netlists of revision A and the
sign-off parasitics of each partition copy flat, at 980 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Verdict
   * - SS, func
     - +8.5 ps (``in_offset[96]`` into partition 3 at +25.9 ps)
     - +15.3 ps
     - PASS
   * - SS, shift
     - +3,826.3 ps
     - +15.4 ps
     - PASS
   * - FF, func
     - +273.6 ps
     - +6.0 ps (``in_offset[102]`` into partition 3 at +10.3 ps)
     - PASS
   * - FF, shift
     - +4,235.4 ps
     - +7.2 ps
     - PASS
   * - damaged partition parasitics, SS func
     - -8,886.6 ps
     - -967.2 ps
     - FAIL, as it must

``make cluster-b-flat-timing`` (338 s), on both revision B sign-off folders,
at 943 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Verdict
   * - SS, func
     - +7.7 ps (``in_data[3970]`` into partition 7 at +30.7 ps)
     - +15.3 ps
     - PASS
   * - SS, shift
     - +3,826.3 ps
     - +15.5 ps
     - PASS
   * - FF, func
     - +251.4 ps
     - +6.0 ps (``in_offset[102]`` into partition 3 at +10.3 ps)
     - PASS
   * - FF, shift
     - +4,235.4 ps
     - +7.2 ps
     - PASS
   * - damaged partition parasitics, SS func
     - -8,785.2 ps
     - -994.4 ps
     - FAIL, as it must

The four passing runs of each equal :doc:`signoff-all-1`'s.

Own checks
----------

- ``make reset-xcheck``: the four-state reset simulation passed.
- ``make scan-shift``: 20 chains, longest 389 flops, 7,775 flops shifted on
  the partition's final database (53 s in the script's own figure).
  ``make scan-shift-cluster`` and ``make cluster-b-scan-shift``: 170 chains,
  longest 389, 64,951 flops shifted on each cluster netlist (474 s each).
- ``make check-floorplan``: passed; its damaged cases failed as required
  (keep-outs, orientation, pins, layers).
- ``make partition-b-equiv`` and ``make cluster-b-equiv``: each round's
  database and the final one proved equal to the synthesised netlist, four
  ``signoff run --only equiv`` runs a level, each ``SIGNOFF PARTIAL`` with
  its one check passed, as ``--only`` gives.
- ``make clock-report``: clock-pin slew at TT at most 53.8 ps in the
  partition (registers; clock gates 37.2, memories 38.0) and 50.0 ps in the
  cluster (registers; clock gates 38.5, partition clock pins 29.1), at both
  revisions, against 60 ps. ``make clock-report-cases`` failed its damaged
  inputs as required.
- ``make targets``: utilization 51.7% at placement (56.6% final, fill and
  decaps left out), outline 157.95 x 105.30 um (1.500 to 1), SLVT 15.8% and
  15.9% in the partition and 11.3% and 11.4% in the cluster top, chains of
  at most 389 flops, channels of 10.09 um, and revision B's touched cells:
  122 of 49,527 in the partition (limit 2,476) and 48 of 26,888 in the
  cluster (10 new, 38 resized or moved; limit 1,344). ``make
  targets-cases`` failed each damaged case (touched cells, SLVT limit,
  utilization and chains not measurable).
- ``make handoff``: the four folders (``build/pcv_partition/handoff``,
  ``build/pcv_partition_b/handoff``, ``build/pcv_cluster/handoff``,
  ``build/pcv_cluster_b/handoff``) each passed their 32 checks, and the
  damaged case failed 2 checks, as it must (625 s, 4 jobs).

``runs/signoff.csv`` as this run recorded it is identical to the file of
:doc:`signoff-all-1`, since every recorded figure came out the same; it is
committed unchanged.
