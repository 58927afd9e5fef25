Integration notes
=================

These notes are for the chip team that places a ``pcv_cluster`` in the
switch. The ports and registers are specified in :doc:`interface`, and the
floorplan and budgets in :doc:`plan`.

Views
-----

Both levels are handed off at both revisions. ``make handoff`` writes the
views of each from its final layout into a folder of its own and checks them
there. The target builds no layout. ``make all``, ``make partition-b``,
``make cluster-gds`` and ``make cluster-b`` build the layouts first, and ``HANDOFF_FROM_PARTITION``, ``HANDOFF_FROM_PARTITION_B``,
``HANDOFF_FROM_CLUSTER`` and ``HANDOFF_FROM_CLUSTER_B`` can name a layout
folder built elsewhere.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Folder
     - ``core_clk`` in func mode
   * - partition, revision A
     - ``build/pcv_partition/handoff/``
     - 980 ps
   * - partition, revision B
     - ``build/pcv_partition_b/handoff/``
     - 943 ps
   * - cluster, revision A
     - ``build/pcv_cluster/handoff/``
     - 980 ps
   * - cluster, revision B
     - ``build/pcv_cluster_b/handoff/``
     - 943 ps

Every folder holds the same eleven files, where NAME is ``pcv_partition`` or
``pcv_cluster``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``NAME.gds``
     - the flow's GDS stage (``def2stream.py`` of ORFS), copied
   * - abstract
     - ``NAME.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing, one file a corner
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - ``write_timing_model``, one OpenROAD session a corner
   * - netlist
     - ``NAME.v``
     - ``write_verilog``
   * - parasitics, one file a corner
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - OpenRCX with the platform's rules
   * - constraints, one file a mode
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - ``write_sdc`` on the sign-off constraints

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that loads the standard cells of
its own corner only, because a view written with several corners loaded takes
the slow clock-to-output. The partition's views are written from
``constraints/partition_flow.sdc``, which gives the clock no driving cell.
They are the files that the cluster was built and signed off with, and the
check compares them byte for byte.

The cluster's views are written in func mode from
``constraints/cluster_func.sdc``, with the partition's view of the same corner
for the eight instances. The cluster's constraints put the port driver
(``BUFx4_ASAP7_75t_R``) on the clock ports as well, which the model would
count into every arc, so the session reads a copy that drives the other inputs
only. With the driver left on the clocks, the clock-to-output arcs of cluster
A's SS view came out 31.4 ps later on average and its setup times 31.2 ps
smaller. In func mode ``scan_en`` and ``scan_mode`` are held at 0, so they
have no arcs, and setup from and to the partition chains is false, as in sign-
off. Shift mode is timed with the netlist, the parasitics and
``pcv_cluster_shift.sdc``.

The clock pins carry the insertion delay of the trees behind them as
``min_clock_tree_path`` and ``max_clock_tree_path``. The chip's clock tree
must balance the cluster's ``core_clk`` pin against it.

.. list-table:: Insertion delay in the cluster's views, rising edge, both revisions (run signoff-all-5)
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``fabric_clk``
   * - SS
     - 616.8 to 657.9 ps
     - 158.3 to 220.9 ps
   * - TT
     - 482.2 to 517.6 ps
     - 125.8 to 182.1 ps
   * - FF
     - 398.8 to 433.7 ps
     - 106.9 to 158.4 ps

Parasitics and netlist
~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has a single RC corner in the installed platform. Its extraction rules
(``rcx_patterns.rules``) hold one model, which the flow uses at every corner,
so the three SPEF files of a level hold the same extraction of the final
database, written under each corner's name. The cluster's files cover the
top's nets up to the partition pins, and the nets inside a partition are in
the partition's files.

The netlist leaves out the fill, decap and tap cells, which have no logic
and are in the GDS. The cluster's netlist holds the eight partitions as
instances of the cell ``pcv_partition``.

Constraints
~~~~~~~~~~~

The SDC files are the sign-off constraints of each mode
(``constraints/partition_func.sdc``, ``partition_shift.sdc``,
``cluster_func.sdc`` and ``cluster_shift.sdc``) read on the final layout and
its SS parasitics at the revision's period, then written out by ``write_sdc``.
They hold no variables, procedures or sourced files. The sign-off constraints
take their port delays against the register nearest the mean clock arrival,
which they pick at each corner alone. The written files give that register as
``-reference_pin``, picked at SS, where setup binds, so they time SS as sign-
off does. At FF sign-off may pick another register.

With these files OpenSTA reads the same worst slacks at SS in func mode as
sign-off. The check prints them. A separate OpenSTA run of cluster A's func
file at FF gave the hold slack that sign-off gave on the layout of
release 1.0; it was not repeated on the current layout.

.. list-table:: Worst slack at SS in func mode (run signoff-all-5)
   :header-rows: 1

   * - Level and revision
     - Setup, hand-off SDC
     - Setup, sign-off
     - Hold, hand-off SDC
     - Hold, sign-off
   * - partition, revision A
     - +6.1 ps
     - +6.1 ps
     - +11.8 ps
     - +11.8 ps
   * - partition, revision B
     - +5.3 ps
     - +5.3 ps
     - +11.8 ps
     - +11.8 ps
   * - cluster, revision A
     - +17.0 ps
     - +17.0 ps
     - +22.3 ps
     - +22.3 ps
   * - cluster, revision B
     - +25.6 ps
     - +25.6 ps
     - +22.3 ps
     - +22.3 ps

The memory derates in the partition's files are the flow's single set for SS
and FF (:doc:`plan`, Budgets). Sign-off adds the set of its corner from
``constraints/partition_corners.sdc``, which these files leave out.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* ``write_timing_model`` sets every derate aside while it writes the model.
  The partition's views get the derates back on their inputs: each input's
  setup and hold checks are widened by what the 5% on cells and nets, and the
  memories' corner derates, take from that input's own worst setup and hold
  paths (``flow/scripts/timing_view.tcl``; on ``in_valid`` 21.1 ps of hold at
  FF and 22.1 ps of setup at SS). The output arcs keep the plain delays, so
  the chip must apply its own OCV on the paths out of the partitions, and
  the cluster's views carry none.
* Memory timing is an estimate. The SRAMs have typical views only, and the
  flow and sign-off scale their arcs to SS and FF with derates. Of the
  partition's pins only ``core_rst_n`` reaches a memory within a cycle (the
  table's address and write enable), and its checks are widened by those
  derates as above.
* The pins are timed with scalar checks and carry no transition limit. The
  cluster sets the cells' 320 ps on every partition pin, and the chip should
  do the same at the cluster's pins.
* The timing views have no power data, and their ``area`` is the sum of the
  cells' areas (8,970 um² for the partition), not the outline, which is in
  the abstract.
* The memories have no layout in the kit and are empty cells in the GDS.

Checks
~~~~~~

``make handoff`` checks every folder after writing it
(``scripts/check_handoff.py``, which reads the views back with OpenSTA and
KLayout) and fails on any miss.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - all
     - the eleven files present and not empty, and no other file
   * - netlist
     - links in OpenSTA on the SS cells, with eight ``pcv_partition`` in the
       cluster
   * - abstract
     - one macro of class BLOCK, its size the die area of the final DEF,
       pins ``VDD`` and ``VSS``, and signal pins exactly the netlist's ports
       with their directions
   * - layout
     - KLayout reads one top cell NAME, whose box is the die from the origin
   * - timing
     - library ``NAME_SS`` (``_TT``, ``_FF``), read back by OpenSTA with the
       cell NAME and the netlist's ports, mean clock-to-output falling from
       SS to TT to FF, and the partition's views the same as the flow's
   * - parasitics
     - ``*DESIGN`` is NAME, and every driver with a load is annotated when
       the file is read on the netlist
   * - constraints
     - nothing sourced or set, read on the netlist and SS parasitics without
       a warning, clocks as in the table below

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``fabric_clk`` (cluster)
   * - func
     - 980 ps (A), 943 ps (B)
     - 2000 ps
   * - shift
     - 10000 ps
     - 10000 ps

The check must also fail on a copy of partition A's folder in which the
abstract is 1 um wider than the die (``tests/cases/handoff_lef_wider.awk``)
and the SS parasitics lack their first net
(``tests/cases/handoff_spef_net_dropped.awk``), with exactly those two
misses. Otherwise the target fails.

The check does not run DRC or LVS on the GDS, which sign-off does on the same
file, compare the abstract's pin shapes with the layout, or compare the
timing views with flat timing of the netlist.

Placement in the chip
---------------------

* Ingress enters on the west edge and egress leaves on the east edge, on M4
  and M6, partition p's slice at partition p's height (partition 0 at the
  south). Register the ingress bus no more than 40% of a core period before
  the cluster's edge, and take the egress bus within 55%.
* AHB-Lite, clocks, resets and scan enter on the north edge.
* The cluster routes signals on M1 to M7. M8 and M9 carry supply only and
  are fed from bumps over the cluster, as the power plan in :doc:`plan`
  states.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous to each other. In
functional operation the ``core_clk`` period must be at most half the
``fabric_clk`` period. ``core_rst_n`` may be asserted and released at any
time, and is synchronized inside. ``core_rst_n`` must stay low for at least
four ``fabric_clk`` cycles (8 ns). ``fabric_rst_n`` must be released
synchronously to ``fabric_clk``, as AMBA requires of HRESETn. Either reset
may be asserted alone.

Software must write every table row that a parser state can reach after
power-up and after any core reset that met a broadcast (``STATUS.error``
set). ``STATUS.error`` is undefined after power-up, so software writes 1 to
it once ``STATUS.core_reset`` reads 0. Software that must not hold the bus
reads ``STATUS.cmd_busy`` before it writes ``DESCn`` or ``CMD``.

Test
----

The cluster has 170 scan chains of at most 400 flip-flops each: chains 20p
to 20p+19 are partition p's, and chains 160 to 169 hold the cluster's own
flip-flops. ``scan_mode`` must be 1 during test so that the core reset
bypasses its synchronizer. ``core_rst_n`` then reaches the distribution
registers directly, so the tester holds it constant while the chains shift
and capture. ``scan_en`` shifts at up to 100 MHz on both
clocks. It must change between 40% and 60% of the shift period after a
rising edge of the shift clocks at the cluster's port, as a register on the
falling edge of the shift clock gives it. Timed flat through the
partitions' netlists against that window (run signoff-all-5, both
revisions), the tree of ``scan_en`` reaches its latest endpoint, a clock
gate's test enable in partition 0, with 1,731.1 ps of setup margin at SS and
2,448.1 ps at FF, and its earliest, a counter flip-flop's scan enable in the
top, with 3,931.1 ps of hold margin at FF. At the port ``scan_en`` may
thus change up to about 1.7 ns after 60% of the period, and up to about
3.9 ns before 40%. ASAP7's scan flip-flop has only an inverting output, so a chain may
invert the data it shifts: the chain description in ``runs/`` gives each
chain's inversion.
