The error flag across a fabric reset: partitions signed off again, cluster A laid out
=====================================================================================

``build/`` began empty, because the machine had been replaced again.
``SIGNOFF_RECORD=1 make signoff`` (``scripts/signoff_all.sh``) ran at c52e44b
in a work tree, from synthesis of both levels on. It built and signed off both
partitions and took cluster A through detailed routing, whose own reroute now
ran to the end, and through the clock levelling stage. The cluster's first
hold round then stopped on two shorts against the power grid that its routing
rounds could not clear. 5798497, 56510e3 and 2bfb7b7 add a further try for
that case to the cluster's ECO stages, and the cluster step was run again
from that stage, by hand (``make cluster-gds CLUSTER_THREADS=8``). This is
not the release run of a clean checkout.

Step times and results
----------------------

The first ``make signoff``, at c52e44b, as ``build/signoff_all/times.txt``
and ``results.txt`` gave them:

.. code-block:: text

   cluster-synth                33 s  exit 0
   partition                  6019 s  exit 0
   partition-b                 860 s  exit 0
   partition-b-equiv            93 s  exit 0
   signoff-partition          1240 s  exit 0
   reset-xcheck                  4 s  exit 0
   scan-shift                   80 s  exit 0
   check-floorplan               7 s  exit 0
   signoff-partition-b        1140 s  exit 0
   cluster                    6705 s  exit 2

   PASS partition-b-equiv
   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS reset-xcheck
   PASS scan-shift
   PASS check-floorplan
   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` was started twice more, at 5798497 and 56510e3, to run the
cluster's hold stage again with each version of the further try. Each time
the partition steps found every stamp current, and both partition sign-offs
ran again beside the cluster and passed again with the same figures
(1,251 s and 1,234 s at 5798497, 1,373 s and 1,415 s at 56510e3). Both runs
ended at the failed cluster step; what they did to the cluster is below.

Partition, revision A
---------------------

``make all`` (8 threads, 6,019 s). Every stage gave the figures of
:doc:`signoff-all-2` (setup +39.5 ps and hold +2.8 ps after the tree, +9.2
and +5.9 ps after global routing, 0 violations after detailed routing, +11.7
and -29.3 ps after the first ECO stage, +11.3 and +7.0 ps after the hold
stage, 49,527 cells), and the routed picture is byte for byte
``signoff-all-1-partition.png``. 59aeab0 changed an input of the two ECO
stages, in a branch that the partition does not reach, so both stages ran
again and gave the same result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ``1_synth`` to ``3_place``
     - 209 s
   * - ``4_cts``
     - 102 s
   * - ``5_1_grt``
     - 449 s
   * - ``5_2_route``
     - 2,280 s
   * - ``5_3_eco``
     - 1,049 s
   * - ``5_4_hold``
     - 1,097 s
   * - ``final`` and GDS
     - 95 s

The stages ran faster than in :doc:`signoff-all-2` (8,066 s), where other
work shared the machine.

Sign-off of the partitions
--------------------------

Both passed with the figures of :doc:`signoff-all-2`: setup +6.1 ps (A) and
+5.3 ps (B) at SS, hold +6.0 ps at FF, 40,770 timed endpoints and one
exception. ``runs/signoff.csv`` from ``--record`` was unchanged by these runs.
``make partition-b`` (4 threads, 860 s) gave the same rounds, and the
equivalence of its rounds passed.

Cluster, revision A
-------------------

``make cluster-gds CLUSTER_THREADS=8`` on the partition's views. Up to
global routing every figure is that of :doc:`signoff-all-2`:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Cells
     - Wall time
   * - ``3_place`` (ideal clocks)
     - +136.8
     - -6.9 / -2,601.9
     - 23,904, of them 4,739 input and 4,474 output port buffers
     - 178 s
   * - ``4_cts``, after repair
     - -2.2
     - -23.3 / -113.9
     - 25,137, 483 hold buffers
     - 144 s
   * - ``5_1_grt``, after repair
     - +26.1
     - -4.6 / -5.0
     - 25,946, 433 hold buffers; no overflow
     - 692 s
   * - ``5_2_route``
     -
     -
     - 3 violations after 64 iterations; the stage's reroute left 0
     - 4,178 s
   * - ``5_3_level``
     - +64.8
     - -30.9 / -958.3
     - 75 delay buffers, 104 nets spliced in 2 rounds (350 s)
     - 450 s
   * - ``5_4_hold``
     - +10.3
     - +4.3 / 0
     - 356 new or resized cells; see below
     -

The router again ended with three M6 shorts against partition edges after
64 iterations. The stage's own reroute, with 59aeab0's correction, moved 38
cells clear of the partitions, took 76 nets' wires, and routed them in one
session round (146 s) with no violation:

.. code-block:: text

   router violations: 3
   cells moved clear of the partitions: place15859, wire18069, wire18172, output5825, ...
   reroute: 76 nets lose their wires
   merged check: 8400 um2 in 19 boxes in 38 s; 0 violations between the ECO's nets or cells and others, 0 on a spliced net alone, 113 elsewhere
   eco: routed in 146 s and 1 rounds, 76 nets spliced
   router violations: 0

The 113 violations "elsewhere" are those of the merged check's own count
that name neither a rerouted net nor a moved cell; sign-off's DRC judges the
layout.

Shorts against the power grid in the first hold round
-----------------------------------------------------

The first hold round (``flow/cluster/eco_hold.tcl``) added 356 new or
resized cells and routed 709 nets in sessions of their own. Its rounds left
the same two M3 shorts against VDD in rounds 2, 3 and 4, and the stage
stopped (FLW-1802):

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:u_counters/_00856_
           bbox = (77.2200, 932.2930) - (77.2380, 932.3270) on Layer M3
   violation type: Short
           srcs: net:VDD net:net18569
           bbox = (56.3040, 934.9930) - (56.3220, 935.0270) on Layer M3

Both lie on a VDD rail at the M3 pad of a via stack (``VIA23`` to
``via6_7``) that joins the rail to an M7 strap, read from the stage's
DEF. ``u_counters/_00856_`` has a pin in ``u_counters/_08953_`` at x =
77.38 um, under the strap at 77.00 to 77.54 um; ``net18569`` is a new hold
buffer's net to the scan input of a flip-flop at 55.78 to 57.13 um, under
the strap whose stacks stand at x = 56.39 um. The session holds every other net as fixed
shapes, so it could not make room beside the stacks as the whole-block
route had.

- 5798497 routed again, with the two nets, every signal net with a pin
  within 1.5 um of either short (207 nets). That left another net,
  ``u_counters/_05037_``, with two such shorts at the same strap's stacks
  after four rounds: two of its pins lie in cells under the strap.
- 56510e3 instead moves the cells of the named nets that lie under a strap
  pair (within 1 um of it) clear of it, legalizes them with every other cell
  locked, and routes the named nets and the moved cells' nets again. Six
  cells moved; after legalizing, one flip-flop stayed where it was, 0.03 um
  inside the 1 um margin but clear of the strap's metal. The further try
  routed 18 nets in three rounds (717 s; 22 nets spliced) with no
  violation, and the round ended at +10.3 ps setup at SS and +4.3 ps hold
  at FF.
- The make rule's log check then deleted that database for the first try's
  ``[ERROR FLW-1802]`` line. 2bfb7b7 leaves that error out of the check, as
  it does DRT-1231: a second failure ends the session with an error and a
  non-zero exit, which the rule checks first. The stage was then run again
  at 2bfb7b7 and ended with the same figures (1,887 s in all, the further
  try's routing 659 s).

.. image:: signoff-all-3.png

Revision A of the cluster, final database of 2bfb7b7's run, drawn from its
DEF with ``flow/scripts/route_picture.py``.

The later stages of cluster A
-----------------------------

``make cluster-gds`` at 2bfb7b7 then ran to the end (exit 0):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Changes
     - Wall time
   * - ``5_5_hold``
     - +10.1
     - +4.3 / 0
     - 8 nets spliced in 1 round (90 s)
     - 187 s
   * - ``5_6_slew``
     - +11.3
     - +4.3 / 0
     - no net without wires
     - 134 s
   * - ``5_7_hold``
     - +21.8
     - +6.0 / 0
     - 2 hold buffers, 6 nets spliced in 1 round (48 s)
     - 149 s
   * - ``final``
     - +23.1
     - +6.0 / 0
     - 26,381 cells, 8 partitions, 14,545 taps, 80,368 decaps, 15,750 fillers
     - 170 s

Figures are the flow's own, on the flow constraints and the stage's
extraction, not sign-off's.

Where this run stopped
----------------------

The session ended once cluster A's final database and GDS were written.
Revision B of the cluster, both cluster sign-offs, flat timing, the
cluster's scan shift, the clock report, the targets check and the hand-off
views did not run at this RTL. On this run's build folder ``make signoff``
takes them on from cluster A's final database; from an empty one it builds
all.
