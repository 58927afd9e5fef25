The error flag across a fabric reset: partitions signed off, cluster route stopped
==================================================================================

A core reset that entered while the fabric side was in reset, or in the
first fabric cycles after it, set no ``STATUS.error``, even when it cut a
broadcast or discarded a held write. The fabric reset emptied the slave's
synchronizers of ``core_rst_n``, ``bcast_busy`` and ``cmd_ack`` and its
registers of the values before the reset was seen. By the time they had
refilled, the core reset had cleared the broadcast engine's busy flag, so the
slave never saw the reset together with busy. A command that the core took
one core edge before it entered reset raised neither busy nor an acknowledge
long enough for the slave to sample. Partitions were then left on different
rows with ``error`` at 0. Separately, no sign-off mode timed a path from
``scan_en``, which both levels held at 1 in shift mode.

The fix (9f67dce) flags such a reset in the core domain:
``pcv_bcast.interrupted`` is set at the edge that enters reset while a
request, an acknowledge, a broadcast or a held write is present, and stays
set until the core leaves reset. The slave takes it through a synchronizer
that a fabric reset does not clear, and a fabric reset clears ``error`` at
its first edge only. Both shift modes now time the tree of ``scan_en``
against a change at 40% to 60% of the shift period at the cluster's port
(40% to 70% at the partition's pin), instead of holding it at 1 (94b747a,
9f67dce). The partition's flow constraints changed in their comments only,
and its RTL not at all.

``build/`` began empty, because the machine had been replaced. ``make all``
built the partition at 94b747a in a work tree (8 threads), and
``SIGNOFF_RECORD=1 make signoff`` then ran at c38f0d8 in the same tree,
which has the same partition inputs, so its partition step found every
stamp current. Neither is the release run of a clean checkout.

.. image:: signoff-all-2.png

Revision A of the cluster as detailed routing left it, with its three shorts,
drawn from the database that the route stage wrote before the reroute. The
partition's picture from this run is byte for byte
``signoff-all-1-partition.png`` and is not stored twice.

Tests before and after the fix
------------------------------

``test=core_reset`` of the cluster bench gained three overlapping resets and
a sweep of 16 core resets during fabric resets (``doc/verification.rst``,
Core resets during a fabric reset). Built by Verilator as sign-off builds the
bench (``--binary --timing``) and run on the RTL before and after the fix,
with the bench of 9f67dce:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 94b747a
     - RTL of 9f67dce
   * - stalled broadcast, core reset one fabric cycle into a 3-cycle fabric reset
     - ``STATUS 00000000, expected 00000004``
     - error set
   * - write held by partition 2 alone, the same resets
     - ``STATUS 00000000``
     - error set, partition 2 keeps the old row
   * - core reset inside a 16-cycle fabric reset
     - ``STATUS 00000000``
     - error set
   * - 16 core edges after a CMD write, during a fabric reset
     - 7 broadcasts cut at 980 ps, 5 of them with error 0; 7 cut at 943 ps, 4 with error 0
     - 7 cut at each period, every one with error 1
   * - the run
     - ``BENCH FAIL with 8 errors`` (980 ps), 7 errors (943 ps)
     - ``BENCH PASS`` at both periods; all 12 runs pass at 980 ps

``tests/cases/error_cleared_through_fabric_reset.sed`` clears ``error``
throughout a fabric reset. The run fails on it at both periods (``core reset
inside a fabric reset: STATUS 00000000``). Sign-off's mutant check of the
cluster draws the same two survivors as before (the reserved row bit and the
history valid bit argued in ``doc/verification.rst``), and its bench,
coverage and mutant checks passed at 9f67dce (``signoff run --only
lock,design,bench,coverage,mutants``).

Partition, revision A
---------------------

``make all`` (8 threads, 8,066 s) from the RTL. Every stage gave the figures
of :doc:`signoff-all-1` and :doc:`release-1.0`, and the routed picture
(``build/pcv_partition/route.png``) is identical, byte for byte, to
``signoff-all-1-partition.png``. The layout is therefore taken to be the
same; no earlier database survived the machine's replacement to compare the
DEF with.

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
     - 41,716 synthesized cells
     - 297 s
   * - ``4_cts``, after repair
     - +39.5 ps
     - +2.8 ps
     -
     - 152 s
   * - ``5_1_grt``, after repair
     - +9.2 ps
     - +5.9 ps
     - no overflow
     - 793 s
   * - ``5_2_route``
     -
     -
     - 0 violations, 0 unrouted nets
     - 2,925 s
   * - ``5_3_eco``
     - -107.4 to +11.7 ps
     - -0.1 to -29.3 ps (the stage allows -40)
     - 648 nets spliced in 2 rounds (1,198 s); 0 violations
     - 1,360 s
   * - ``5_4_hold``
     - +11.3 ps
     - +7.0 ps
     - 752 nets spliced in 3 rounds (1,450 s); 0 violations
     - 1,607 s
   * - ``final``
     - +11.3 ps
     - +7.0 ps
     - 49,527 cells, 4 memories, 2,749 taps, 31,268 decaps, 25,171 fillers
     - 137 s
   * - views (LEF, Liberty at SS, TT and FF, register latency)
     -
     -
     -
     - 767 s

The stages took longer than in :doc:`signoff-all-1` (5,870 s in all), mostly
in detailed routing (2,925 s against 2,291 s), while the cluster's bench,
coverage and mutant checks ran beside them at 4 threads for the first 40
minutes.

The final database holds 7,784 flip-flops and clock gates, 9,036 inverters,
9,088 buffers, 23,350 other gates and 269 ties (49,527 cells), counted by
master name in an OpenROAD session on ``final.odb``.

Partition, revision B
---------------------

``make partition-b`` (4 threads, 1,275 s) gave :doc:`signoff-all-1`'s
rounds: the threshold round took setup at 943 ps from -25.7 to +10.5 ps in
six passes of 124 swaps, 122 of 49,527 cells were touched since revision A
(limit 2,476), and 7,864 (15.9%) are SLVT. ``make partition-b-equiv``
passed (157 s).

Sign-off of the partitions
--------------------------

.. code-block:: text

   SIGNOFF PASS pcv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pcv_partition_b (not signed off): 28 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults, record
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [4, 7] ns against the mean clock arrival at SS)

Revision B's configuration had not been given the window of ``scan_en``
that revision A's has. 4741c14 adds it to ``pcv_partition_b.toml`` and
``pcv_cluster_b.toml``, and revision B's sign-off, run again alone
(``signoff run -j 3 signoff/pcv_partition_b.toml --record``, 1,729 s):

.. code-block:: text

   SIGNOFF PASS pcv_partition_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` also passed ``reset-xcheck``, ``scan-shift`` (20 chains)
and ``check-floorplan`` on revision A, and ``partition-b-equiv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (980 ps)
     - Revision B (943 ps)
   * - setup at SS, func
     - +6.1 ps
     - +5.3 ps
   * - hold at FF
     - +6.0 ps
     - +6.0 ps
   * - setup at SS, shift
     - +2,166.8 ps, ``scan_en`` to ``g_bank[2].u_gate/u_icg`` (SE)
     - the same
   * - hold at FF from ``scan_en``, shift
     - +4,015.2 ps, to ``g_lane[0].u_lane/head_terms_r5[74]`` (SE)
     -
   * - port skew at SS
     - func 40.2 ps (at most 49.0); shift 77.6 ps over 7,775 registers (at most 500)
     - func 40.2 ps (at most 47.2); shift 77.6 ps
   * - clock-pin slew at TT
     - 53.8 ps (at most 60)
     - 53.8 ps
   * - IR drop, VDD / VSS
     - 0.355% / 0.315%
     - 0.365% / 0.324%
   * - power at SS, workload run
     - 58.1 mW (memory power an estimate)
     - 60.0 mW
   * - timed endpoints, exceptions
     - 40,770, 1 (32,986 and 2 with ``scan_en`` held)
     - the same

In shift mode ``scan_en`` is an input of every scan flip-flop and clock
gate, so all 7,775 registers are port registers and share the 5% window of
the 10 ns period. From the pin, the tree reaches the farthest clock gate
0.49 ns later at SS (7.302 to 7.791 ns). The hold figure from ``scan_en``
comes from a copy of sign-off's shift-mode script at FF with
``report_checks -from [get_ports scan_en]`` added; sign-off's own report
lists only the five worst hold paths, none from ``scan_en``.

``runs/signoff.csv`` holds both partitions' rows from these two runs. They
differ from release-1.0's in the count of exceptions and timed endpoints
only.

Cluster, revision A
-------------------

``make cluster-gds CLUSTER_THREADS=8`` on the partition's views, beside
revision B of the partition and the partitions' sign-off. The flow's figures
(SS setup and FF hold, after each stage's repair):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Cells
     - Wall time
   * - ``1_synth``
     -
     -
     - 12,918 synthesized cells, 2,754 flip-flops
     - 43 s
   * - ``3_place`` (ideal clocks)
     - +136.8
     - -6.9 / -2,601.9
     - 23,904, of them 4,739 input and 4,474 output port buffers
     - 300 s
   * - ``4_cts``, after repair
     - -2.2
     - -23.3 / -113.9
     - 25,137, 483 hold buffers
     - 239 s
   * - ``5_1_grt``, after repair
     - +26.1
     - -4.6 / -5.0
     - 25,946, 433 hold buffers; no overflow on any layer
     - 1,215 s
   * - ``5_2_route``
     -
     -
     - 3 violations after 64 iterations; the reroute stopped with a Tcl error
     - 1 h 38 min in the router

The router ended with three M6 shorts against partition edges, two at
partition 3's east edge (``net9181``, ``net18173``) and one at partition 7's
west edge (``net18070``):

.. code-block:: text

   router violations: 3
   Error: detail_route.tcl, 65 Invalid method. Must be one of: configure cget ... getDX ...

The stage's reroute moves the cells of a violating net that lie within 2 um
of a partition clear of it. A cell west of a partition moves by its own
width, which the shared ``move_clear_of`` (``flow/scripts/eco_common.tcl``)
took from ``[$box dx]``. An instance's box is a ``dbBox``, which names that
method ``getDX``; no earlier route had a violating cell west of a partition,
so the branch had never run. 59aeab0 corrects it. The file is also an input
of the partition's two ECO stages, so their stamps changed.

The stage's own branch, which routes the chosen nets in sessions of their
own, was not run again. As a check of the corrected move only, the make
rule's fallback round (``flow/cluster/reroute.tcl``, 6 threads), which runs
the detailed router over the whole database, was run on a copy of the
database that the stage wrote before the error, with 59aeab0's scripts. It
moved 23 cells clear of the partitions without error and took 76 nets'
wires. Its first router iteration took 33 minutes and left 43 violations, and
the round was still running when the session ended.

.. code-block:: text

   cells moved clear of the partitions: place15859, wire18069, wire18172, output5825, ...
   reroute: 76 nets lose their wires
   [INFO DRT-0199]   Number of violations = 43.

Where this run stopped
----------------------

``make signoff`` ended at the failed cluster step, so cluster A's later
stages, revision B of the cluster, both cluster sign-offs, flat timing,
the cluster's scan shift, the clock report, the targets check and the
hand-off views did not run at this RTL. ``SIGNOFF_RECORD=1 make signoff``
was started again at 59aeab0, which builds the partition again from its ECO
stages, and was cut off by the end of the session: the stages that it had
finished when the session ended are listed in the next run's record. The
cluster's ``scan_en`` figure for the integration notes waits for the
cluster's sign-off.
