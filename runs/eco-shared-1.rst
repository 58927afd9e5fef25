Revision B rebuilt on the shared revision A cell count
======================================================

``duplicates`` listed 55 lines that ``eco/partition_b.tcl`` and
``eco/cluster_b.tcl`` shared to the letter: the list of revision A's cells,
the count of touched cells against 5% of them, and the SLVT share. They now
stand once, in ``eco/revision_a.tcl``, which ``eco/start.tcl`` uses for the
same rule of which cells count. The cluster's final limit check now stops
with FLW-1906, since FLW-1904 was also used by ``flow/cluster/eco_slew.tcl``.
The touched cells are now checked before the SLVT share is printed; nothing
else changed in either round's order.

Both levels' revision B was built again with the shared file, in a work tree,
on the revision A databases of :doc:`signoff-all-1` (partition at 2fb4724,
cluster at bf27f45): ``make partition-b`` (4 threads, 12 minutes,
beside the first hour of the release run) and ``make cluster-b
CLUSTER_BUILD=build/pcv_cluster_b/a_stamps`` (4 threads, 11 minutes).

Result: the DEF written from every round's database and from each final
database is identical to the byte with the one of :doc:`signoff-all-1`
(partition ``1_vt``, ``3_hold``, ``final``; cluster ``1_setup``, ``2_hold``,
``3_path_hold``, ``final``), as are both levels' lists of revision A's cells,
the partition's LEF, Liberty at SS and FF and register latency files, and
both final SPEF files apart from the ``*DATE`` line. The rounds printed the
same figures:

.. code-block:: text

   eco: 124 setup swaps
   eco: 122 of 49527 cells touched since revision A, limit 2476
   eco: 7864 of 49527 cells SLVT, 15.9%
   eco: 34 setup swaps
   eco: 46 of 26888 cells touched since revision A, limit 1344
   eco: 3053 of 26897 cells SLVT, 11.4%

A probe read revision B's final partition with the limits lowered (touched
at most 0.1%, SLVT at most 10%); both checks stopped it:

.. code-block:: text

   [ERROR FLW-0811] SLVT share 15.9% is over 10%
   eco: 122 of 49527 cells touched since revision A, probe limit, limit 49
   [ERROR FLW-0814] 122 touched cells are over the limit of 49

Not run: sign-off of these rebuilt databases, since they are the same
layouts that :doc:`signoff-all-1` signed off. ``scripts/targets.tcl`` keeps
a count of its own, so that ``make targets`` measures the touched cells
independently of the rounds.

The other pairs that ``duplicates`` lists in the flow (the two levels'
``final.tcl``, ``scan_stitch.tcl`` and routing scripts) are inputs of
revision A's stages at both levels; folding them needs a full rebuild and
sign-off of both levels and was not done.
