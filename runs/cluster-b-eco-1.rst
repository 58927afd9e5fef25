Cluster revision B, first ECO round on revision A's final database
==================================================================

Revision B of the cluster is made by ``make cluster-b`` from revision A's
final database (``build/pcv_cluster/final.odb`` and ``final.spef``, written
at 20:45 after A's hold round) and the partition's revision B views in
``build/pcv_partition_b``. The round ``1_setup`` stopped twice before
routing, so no revision B database, GDS or sign-off run exists yet. The
stage was run as::

    make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps

at 4 threads. The override sends the stamps of revision A's own stages to a
scratch folder, because the cluster-b goals also read
``flow/cluster/rules.mk``.

Revision A at 943 ps
--------------------

The start stage counted 27,025 cells of revision A (fill, taps, decaps and
the partitions aside), so the round may touch 1,351. At 943 ps and with the
flow's constraints of revision B (``eco/cluster_flow.patch``, hold band of
6 ps on ``in_*`` and the scan inputs), revision A's extraction gives::

    SS setup: wns -18.4 ps, tns -128.2 ps; hold: wns 6.1 ps, tns 0.0 ps
    FF setup: wns 220.2 ps, tns 0.0 ps; hold: wns -30.9 ps, tns -136.4 ps
    setup endpoints below 0: 15
    hold endpoints below 0: 11

Two slew pins in ``u_cfg_chain`` are over the 320 ps limit at SS, by 2.5 and
0.03 ps. The partition views of revision B change no cluster path that was
measured: on an earlier layout of revision A the ingress paths read the same
slack with either set of views.

Failures
--------

The first attempt crashed in OpenSTA (signal 11 in
``sta::PathExpanded::expand``) during the threshold swaps. The swap loop
asked for the hold slack of a cell while it still walked the setup paths,
which leaves those paths stale. ``swap_vt`` in ``eco/cluster_b.tcl`` now reads
every path before it asks for any slack.

The second attempt ran the swaps, sizing and part of the slew repair::

    eco: setup pass 1, 500 paths, 488 swaps, worst setup slack -16.8
    eco: setup pass 2, 228 paths, 215 swaps, worst setup slack -16.8
    eco: 703 setup swaps
    [INFO RSZ-0051] Resized 22 instances: 9 up, 0 up match, 0 down, 13 VT
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_counters/_11088_/Y'
      and net 'u_counters/_05323_' at grid (44175, 951045): found route to 1 pins, expected 2

The swaps spent 703 of the 1,351 cells and moved the worst path by 1.6 ps,
because each pass swaps one stage on every path under the margin, also on
paths that no swap can close. Sizing then reached +2.2 ps in the flow.
``repair_design`` stopped on a net whose global route, made by
``global_route -start_incremental`` on the loaded database, reaches only one
of its two pins.

Ingress valid paths
-------------------

The worst paths run from ``in_valid`` through its port buffer and a hold
delay cell of A's hold round (``hold_eco_1_*``, HB1xp67 RVT) to the
partition pin, whose setup time at SS is 150.8 ps. At the pins, with the
hold band of 6 ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS
     - Hold at FF
   * - ``g_partition[2].u_partition/in_valid``
     - -18.4 ps
     - +19.6 ps
   * - ``g_partition[3].u_partition/in_valid``
     - -16.8 ps
     - +2.2 ps
   * - ``g_partition[4].u_partition/in_valid``
     - -14.6 ps
     - +15.1 ps
   * - ``g_partition[6].u_partition/in_valid``
     - -7.2 ps
     - -1.1 ps

The delay cell of partition 2 in LVT gives -9.7 and +17.2 ps, and in SLVT
-4.6 and +15.7 ps. Partition 6 has no window at all in the flow. Sign-off
took the mean clock arrival about 13 ps later than the flow on an earlier
layout of revision A, which makes input setup worse and input hold better
by that much, so its window is no wider there. A revision A cell may not be
removed under the frozen placement. These pins therefore close only with a
smaller setup time at the partition's ``in_valid`` in revision B's views or
without the delay cells that A's 15 ps hold band put on them.

Not run
-------

* Detailed route of an ECO round on the real database. On the earlier
  layout of revision A a round reached the router with 87 touched cells,
  and it was stopped there so that revision A's own route had the memory.
* The hold round ``2_hold``, the final stage, GDS and
  ``signoff run signoff/pcv_cluster_b.toml --only timing,logic``.
* Equivalence of the rounds (``make cluster-b-equiv``).

``signoff run signoff/pcv_cluster_b.toml --only frozen`` passed on a test
database of the earlier layout with fill removed, one buffer added and fill
placed again (``build/signoff/pcv_cluster_b.ftest``).
