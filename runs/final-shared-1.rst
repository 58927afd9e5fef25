Final stage of both levels on one shared script
===============================================

``duplicates`` listed 43 lines shared by ``flow/scripts/final.tcl`` (the
partition's last stage, at both revisions) and ``flow/cluster/final.tcl``
(the cluster's, at both revisions): fill, the supply and row checks, the
extraction and the count of cells by kind. They now stand once, in
``flow/scripts/finish.tcl`` (``fill_and_check``, ``extract_final``,
``report_cell_counts``); each level keeps its own loading, outputs and
timing reports.

All four final stages were built again with the shared file, in a work tree,
on the databases of :doc:`signoff-all-1` and :doc:`eco-shared-1`, at the
thread counts of ``make signoff``: ``make all`` (partition A's final stage
and views), ``make partition-b`` (revision B's rounds and final stage, since
their stamps follow partition A's final stage), ``make cluster-gds
CLUSTER_THREADS=8`` (cluster A's path hold stage, whose stamp had changed at
bf27f45, and final stage) and ``make cluster-b
CLUSTER_BUILD=build/pcv_cluster_b/a_stamps``.

Result, against the files of the earlier builds:

.. list-table::
   :header-rows: 1

   * - Database
     - Compared
     - Result
   * - partition A, ``final``
     - DEF, SPEF but its ``*DATE`` line, setup and hold reports, stage log,
       LEF abstract, Liberty at SS, TT and FF
     - identical
   * - partition B, ``final``
     - DEF, SPEF but its ``*DATE`` line
     - identical
   * - cluster A, ``final``
     - DEF, Verilog netlist, SPEF but its ``*DATE`` line
     - identical
   * - cluster B, ``final``
     - DEF, Verilog netlist, SPEF but its ``*DATE`` line
     - identical

Revision B's rounds of both levels ran again as well, since their stamps
follow revision A's final stages; their databases are the final ones above.
The stages took 102 s (partition A final), 250 s and 169 s (cluster A path
hold and final, 8 threads), and 94 to 239 s a round at 4 threads.

Two probes ran ``fill_and_check`` on a damaged input. With the VDD stripes
removed from partition A's final database, the supply check stopped the run
(``[ERROR PSM-0069] Check connectivity failed on VDD.``, raised by
``check_power_grid`` itself before FLW-0701). With only the widest decap
cells allowed as fill on partition A's hold stage, fill stopped it
(``[ERROR DPL-0002] Could not fill gap of 434 sites``); the row cover check
after it, FLW-0702, was not reached by either probe, since filler placement
stops first on every gap that it cannot fill.

Not run: sign-off of these databases, since they are the layouts that
:doc:`signoff-all-1` signed off.
