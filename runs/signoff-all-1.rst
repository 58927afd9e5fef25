Both levels and revisions rebuilt by make signoff
=================================================

The machine that held every earlier database was replaced, and ``build/``
began empty. Both levels at both revisions were built again from the
committed files and signed off by ``SIGNOFF_RECORD=1 make signoff``
(``scripts/signoff_all.sh``) at 2fb4724, in the work tree, not in a clean
clone. The partition had been taken through detailed routing by ``make
route`` at bed1025 just before; those stages' inputs are the same at
2fb4724, so their content stamps held and ``make signoff`` went on from the
routed database. This is not the release run of a clean checkout.

Since the last build of each level, the partition's two ECO stages route
their nets in sessions of their own with every other wire fixed (769edcc),
as the cluster's stages already did, and ``make signoff`` starts each branch
once its inputs exist (2fb4724).

.. image:: signoff-all-1.png

Revision A of the cluster. The partition's layout is in
``signoff-all-1-partition.png``.

Partition, revision A
---------------------

``make route`` (8 threads) reproduced :doc:`partition-eco-2` stage for stage
up to the routed database: +39.5 and +2.8 ps after the tree's repair, +9.2 and
+5.9 ps after global route's, no overflow, 0 router violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
     - Wall time
   * - ``4_cts``, after repair
     - +39.5 ps
     - +2.8 ps
     -
     - 124 s
   * - ``5_1_grt``, after repair
     - +9.2 ps
     - +5.9 ps
     - no overflow
     - 641 s
   * - ``5_2_route``
     -
     -
     - 0 violations, 0 unrouted nets
     - 2,291 s
   * - ``5_3_eco``, before
     - -107.4 ps (``in_valid`` at 60%)
     - -0.1 ps
     -
     -
   * - ``5_3_eco``, after
     - +11.7 ps
     - -29.3 ps (against the stage's -40 ps)
     - 319 new or resized cells; 643 nets routed in 2 sessions (863 s), 2
       cells moved clear of the table memory
     - 956 s (2,797 s in :doc:`partition-eco-2`)
   * - ``5_4_hold``
     - +11.3 ps
     - +7.0 ps
     - 372 new or resized cells; 744 nets in 3 sessions (932 s)
     - 1,021 s (2,832 s)
   * - ``final``
     - +11.3 ps
     - +7.0 ps
     - 49,527 cells
     - 76 s

The first routing session of ``5_3_eco`` left 5 violations, two of them on a
new hold buffer and a slew buffer in the first site east of ``u_table/u_ram``;
both cells moved 2 um clear of the memory and the second session ended clean.
The router's check of the merged wiring found no violation between the ECO's
nets or cells and any other, in 17,100 um2 around them. It reported 566 markers
elsewhere in those boxes, on wires that the ECO did not touch and that
detailed routing had passed; sign-off's deck judges the whole layout.

The views, each written in a session of its own, widen the inputs' checks by
what the derates take, at FF by up to 28.2 ps of hold and 63.7 ps of setup.
The routed tree's register latency is 247.6 ps at SS and 152.6 ps at FF.

Partition, revision B
---------------------

``make partition-b`` (4 threads, 633 s): the threshold round took setup at
943 ps from -25.7 to +10.5 ps in six passes of 124 swaps, and the sizing and
hold rounds changed nothing. No cell moved and no wire changed. 122 of 49,527
cells were touched since revision A (limit 2,476), and 7,864 cells (15.9%)
are SLVT. ``make partition-b-equiv`` proved every round and the final
database equal to the synthesised netlist (4 runs, 78 s).

Sign-off of the partitions
--------------------------

.. code-block:: text

   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (980 ps)
     - Revision B (943 ps)
   * - setup at SS
     - +6.1 ps, ``u_table/bypass`` to lane 0's ``a_end_r2[7]``
     - +5.3 ps, ``u_table/u_ram/rd_out[84]`` to lane 2's ``a_end_r2[7]``
   * - hold at FF
     - +6.0 ps, lane 1's ``acc_r6[0]`` to its context memory's ``wdata_in[0]``
     - +6.0 ps, the same path
   * - port skew at SS
     - 40.2 ps (at most 49.0)
     - 40.2 ps (at most 47.2)
   * - clock-pin slew at TT
     - 53.8 ps (at most 60)
     - 53.8 ps
   * - IR drop, VDD / VSS
     - 0.355% / 0.315%
     - 0.365% / 0.324%
   * - power at SS, workload run
     - 58.1 mW (memory power an estimate)
     - 60.0 mW
   * - DRC
     - 0 on the deck's 36 of 176 windows
     - 0
   * - frozen changes
     -
     - 0

Cluster, revision A
-------------------

``make cluster-gds CLUSTER_THREADS=8`` on the new partition views, beside
revision B of the partition and the partitions' sign-off: 6,660 s in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Cells
     - Wall time
   * - ``3_place`` (ideal clocks)
     - +25.4
     - -7.0 / -2,586.7
     - 24,055
     - 160 s
   * - ``4_cts``, after repair
     - -2.0
     - -21.8 / -78.9
     - 25,473, 657 hold buffers
     - 123 s
   * - ``5_1_grt``, after repair
     - -0.4 (``scan_in[161]`` into a scan input, a path that sign-off's
       functional mode cuts)
     - +6.0 / 0
     - 26,665, 929 hold buffers; no overflow on any layer
     - 639 s
   * - ``5_2_route``
     -
     -
     - 2 violations after 64 iterations; 56 nets rerouted in one session,
       then 0 violations, 0 unrouted
     - 3,947 s
   * - ``5_3_level``
     - +32.5
     - -29.8 / -239.6
     - 117 cells, 146 nets in 2 sessions
     - 329 s
   * - ``5_4_hold``
     - +8.4
     - -2.9 / -4.8
     - 109 cells
     - 585 s
   * - ``5_5_hold``
     - +8.2
     - -1.9 / -1.9
     - 6 cells
     - 208 s
   * - ``5_6_slew``
     - +14.0
     - -1.9 / -1.9
     - 2 cells, 24 nets
     - 247 s
   * - ``5_7_hold``
     - +13.0
     - +6.0 / 0
     - 24 cells
     - 191 s
   * - ``final``
     - +25.1
     - +6.0 / 0
     - 26,888
     - 136 s

Figures are the flow's, on the flow constraints and each stage's
extraction; the final stage reads the flow SDC alone. Levelling moved the
partitions' clock pins from 80 to 110 ps before the top registers' mean at
SS to the partitions' measured register latency (247.6 ps at SS). Clock-pin
slew at TT after the slew stage was 50.0 ps at the registers and 38.5 ps at
the other clock pins, clock gates included (limit 60 ps). Detailed routing
took 3,947 s at 8 threads against 2,056 s at 14 threads in
:doc:`cluster-route-10`.

Cluster, revision B
-------------------

``make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps`` (4 threads) on
the final database above and revision B's partition views.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup at SS (943 ps), before / after
     - Hold at FF, before / after
     - Routing
   * - ``1_setup``
     - 34 threshold swaps, 7 hold buffers, 1 resized cell kept in size
     - -14.5 / +16.5 ps
     - +4.9 / -3.1 ps
     - 26 nets in one session, 0 violations
   * - ``2_hold``
     - 2 hold buffers
     - +16.5 / +16.5 ps
     - -3.1 / +5.5 ps
     - 4 nets in one session, 0 violations
   * - ``3_path_hold``, first build
     - on the one endpoint under 6 ps at FF (``u_bcast/data[84]`` scan
       input): revision A's hold buffer ``hold18833`` from RVT to SLVT, and
       revision A's ``hold_eco_1_419208`` grown to HB2xp67 and HB3xp67 SLVT
     - +16.5 / +16.5 ps
     - +5.5 / +6.0 ps (that endpoint +9.7 ps)
     - 4 nets in one session, 0 violations
   * - ``3_path_hold``, at bf27f45
     - ``hold18833`` from RVT to SLVT and a new SLVT hold buffer,
       ``hold_path_019242``, at the endpoint (HB2xp67)
     - +16.5 / +16.5 ps
     - +5.5 / +6.0 ps (that endpoint +9.9 ps)
     - 4 nets in one session, 0 violations

``make targets`` counted 48 of 26,888 cells of revision A touched after the
first build (9 new, 39 resized or moved, 0 removed) and 48 after the build at
bf27f45 (10 new, 38 resized or moved, 0 removed), against a limit of 1,344,
5% of the level's instances; 3,055 of 26,898 cells (11.4%) are SLVT.

``make cluster-b-equiv`` (``signoff run --only equiv`` on each round's
database and the final one) proved all four equal to the synthesised
netlist, on the first build and again on the build at bf27f45: the same port
bits, 4,314 of 4,314 outputs and the next states of 2,751 of 2,751
registers, with the partitions as black boxes.

Sign-off of the clusters
------------------------

.. code-block:: text

   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL pcv_cluster_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
           fail placement: 1 changes: hold_eco_1_419208 (was 37.584 954.99 MX, is 37.476 954.99 MX)

The path hold round, which revision B shares with revision A's last ECO
stage, had grown a hold buffer of revision A by two sizes, and legalisation
had moved it 0.108 um west. Revision B may change no placement of revision A.
Since bf27f45 the round changes only the threshold of revision A's cells in
revision B and adds new hold buffers where more hold is needed; revision A's
round reads no list of frozen cells and is unchanged. The script is also an input of revision A's
last ECO stage, so at bf27f45 ``make`` takes that stage and the ones after it
for changed and builds them again; revision A's database of this run was
built at 2fb4724. ``make cluster-b`` then
built the path hold round and the final stage again (6 minutes), and
revision B of the cluster was signed off again, with ``signoff run -j 10
signoff/pcv_cluster_b.toml --record``, outside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS pcv_cluster_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (980 ps)
     - Revision B (943 ps), second run
   * - setup at SS
     - +29.0 ps, ``in_offset[96]`` into partition 3
     - +30.2 ps
   * - hold at FF
     - +6.0 ps, a counter's scan input
     - +6.0 ps
   * - port skew at SS, ``core_clk``
     - 20.0 ps (at most 49.0)
     - 20.0 ps (at most 47.2)
   * - clock-pin slew at TT, registers
     - 50.0 ps (at most 60)
     - 50.0 ps
   * - IR drop, VDD / VSS
     - 1.93% / 1.95% (at most 2.5%)
     - 1.99% / 2.01%
   * - power at SS, workload run
     - 470.8 mW (memory power an estimate)
     - 486.1 mW
   * - DRC
     - 0 on the deck's 346 of 1,728 windows
     - 0 on the same sample

The cluster A run took 2,829 s at 6 threads, the failed revision B run
2,966 s at 6 threads.

Flat timing
-----------

``make flat-timing`` reads both netlists and the sign-off parasitics of
each copy flat, at 980 ps:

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

The FF func hold miss of -14.6 ps of :doc:`cluster-route-6` is gone: the top
is levelled to the partitions' measured register latency, and the scan
inputs are timed in shift mode alone.

``make cluster-b-flat-timing`` on both revision B sign-off folders, at 943
ps, after the second sign-off of revision B:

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
     -
     -
     - FAIL, as it must

Both flat timing rows leave ``signoff/pending``.

Own checks
----------

Results of ``make signoff`` as it printed them, with each step's wall time
(``build/signoff_all/times.txt``):

.. code-block:: text

   partition                  2511 s  exit 0     (from the routed database)
   partition-b                 633 s  exit 0
   partition-b-equiv            78 s  exit 0
   signoff-partition          1163 s  exit 0
   reset-xcheck                  2 s  exit 0
   scan-shift                   61 s  exit 0
   check-floorplan               5 s  exit 0
   signoff-partition-b        1096 s  exit 0
   cluster                    6660 s  exit 0
   cluster-b                   604 s  exit 0
   cluster-b-equiv              68 s  exit 0
   signoff-cluster            2829 s  exit 0
   flat-timing                 265 s  exit 0
   signoff-cluster-b          2966 s  exit 1
   scan-shift-cluster          850 s  exit 0
   scan-shift-cluster-b        421 s  exit 0
   clock-report                 86 s  exit 0
   clock-report-cases           80 s  exit 0
   targets                      15 s  exit 0
   targets-cases                17 s  exit 0
   handoff                     600 s  exit 0

   FAIL flat-timing-b: not run, since a step before it failed

``make signoff`` ran for 4 h 0 min after ``make route`` had taken the
partition to its routed database in 56 min, so about 4 h 56 min from an empty
``build/``. Every own check passed. ``scan-shift-cluster-b`` had read the
first build's netlist; after the rebuild at bf27f45, ``make
cluster-b-scan-shift`` shifted all 170 chains of the new netlist (462 s), and
``clock-report``, ``targets`` and ``handoff`` had already read the new
database, since they started after it was written. ``make targets`` counts
51.7% utilization at placement, an outline of 1.500 to 1, SLVT 15.8% and
15.9% in the partition and 11.3% and 11.4% in the cluster top, chains of at
most 389 flops, channels of 10.09 um, and revision B's touched instances
above. Clock-pin slew at TT is at most 53.8 ps in the partition (gates 37.2,
memories 38.0) and 50.0 ps in the cluster (gates 38.5, partition clock pins
29.1), against 60 ps. Each level's hand-off folder passed its 32 checks, and
the damaged case failed.
