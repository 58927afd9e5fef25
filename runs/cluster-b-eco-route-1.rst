Revision B's cluster rounds routed in a session of their own
============================================================

Revision B's setup and hold rounds (``eco/cluster_b.tcl``) took the wires off
the nets of their new, moved and resized cells and ran ``detailed_route`` on
the whole cluster. In cluster-b-eco-2 the setup round routed 9 nets in two
sweeps of every tile, 40 and 38 minutes at 4 threads, 5 h 5 min of CPU and
16.3 GB. The hold round spent 38 minutes on 4 nets.

The routing half of ``eco_route`` is now ``route_eco_nets`` in
``flow/cluster/common.tcl``, and ``eco_route`` calls it before it writes the
database, so revision A's stages run the same commands as before. Revision B
calls it with the nets that its own rules strip (a threshold swap keeps its
wires, a new, moved or resized cell loses them) after its own incremental
global route. The merged check looks around those cells. The stamps of all
three rounds now take in ``flow/scripts/eco_route.tcl`` and
``flow/scripts/eco_check.tcl``.

Both rounds ran by their recipe's command at ``-threads 4``, with the
project's cluster build running beside them. The input is
``build/pcv_cluster_b/0_start.odb``, which has the SHA-256 of
``build/pcv_cluster_signed/final.odb``, cluster-route-6's final database,
with its extraction and the patched flow constraints that cluster-b-eco-2 ran
with. The partition views are revision B's as rebuilt at 248f34a, which came
after cluster-b-eco-2 and carry the derates pin by pin. On them the input
starts at -23.1 ps of hold at FF against +5.9 ps, and the setup round makes a
much larger ECO than before: 134 new cells and 278 nets against 1 and 9.

The setup round
---------------

.. code-block:: text

   eco: 134 new cells to place
   eco: 278 nets routed again
   eco: 280 nets without wires after global routing
   eco route: 280 nets to route, 36377 held as special wires
   [INFO DRT-0267] cpu time = 00:14:41, elapsed time = 00:04:05, memory = 5101.84 (MB), peak = 5720.29 (MB)
   eco: round 1 left 1 violations
   eco: round 1, 2 nets routed again: scan_in[157], counts\[529\]
   merged check: 12000 um2 in 29 boxes in 114 s; 0 violations between the ECO's nets or cells and others, 33 on a spliced net alone, 260 elsewhere
   eco: routed in 506 s and 2 rounds, 281 nets spliced
   router violations: 0
   unrouted nets: 0

The first session's first iteration left 50 violations, and its sixth left
one. The second session routed the two nets that this one named and was
clean after its fourth iteration, in 57 s and 3 min of CPU. Both nets were
among the 11 that went round again in revision A's first hold round in
cluster-eco-route-1. The 33 violations on a spliced net alone lie on M2 and
M3 at x = 6.8 to 8.0 um, on six ``mend_hold`` nets and ``net3571``. That is
where cluster-eco-route-1 found most of the violations that ``check_drc``
reports and the router does not count, at the partition pins.

The hold round
--------------

.. code-block:: text

   eco: 9 buffers on hold misses that repair left
   eco: 18 nets routed again
   merged check: 3300 um2 in 10 boxes in 30 s; 0 violations between the ECO's nets or cells and others, 0 on a spliced net alone, 136 elsewhere
   eco: routed in 104 s and 1 rounds, 18 nets spliced

Its one session took 38 s and 1 min 54 s of CPU.

No net outside the spliced ones changed its path shapes, in ``1_setup.odb``
against its input or in ``2_hold.odb`` against ``1_setup.odb``. Patches were
not compared, because the path iterator skips them.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router
     - Router CPU, peak memory
     - Stage
     - Setup WNS / TNS at SS after
     - Hold WNS / TNS at FF after
   * - setup, whole cluster (cluster-b-eco-2)
     - 9
     - 2 sweeps, 77 min
     - 5 h 5 min, 16.3 GB
     - 4,878 s
     - +19.3 / 0
     - -4.6 / -5.6
   * - setup, session of its own
     - 278, and 2 more unwired by the global route
     - 2 sessions, 5 min 2 s
     - 17 min 44 s, 5.7 GB
     - 631 s
     - +12.3 / 0
     - -11.0 / -31.7
   * - hold, whole cluster (cluster-b-eco-2)
     - 4
     - 1 sweep, 38 min
     - 2 h 28 min, 16.4 GB
     - 2,448 s
     - +17.2 / 0
     - +5.7 / 0
   * - hold, session of its own
     - 18
     - 1 session, 38 s
     - 1 min 54 s, 3.1 GB
     - 200 s
     - +12.3 / 0
     - -0.0 / -0.0

Before the setup round the log reads -21.8 / -133.0 ps of setup at SS and
-23.1 / -172.7 ps of hold at FF, against -21.8 / -117.8 and +5.9 / 0 in
cluster-b-eco-2. The timing columns therefore compare two different ECOs,
not two routes. The hold round leaves one endpoint at -0.0 ps at FF, partition
5's reset input from ``u_reset_sync/rst_n_out[5]``.

What failed or went unchecked
-----------------------------

The path hold round (``flow/cluster/eco_path_hold.tcl``) stopped before
routing with ``FLW-1951 hold report names
g_partition[7].u_partition/in_data[464], which is not a pin``. The script
escapes every bracket of an endpoint's name, and that also escapes the bus
index of a partition pin. In a probe session the escaped name matched no pin
and the name with a plain index matched one. No endpoint on a partition pin
came up in cluster-b-eco-3's path hold round. The fault lies in
revision A's script and was not fixed in this run, so no revision B final
database, GDS, equivalence or sign-off came from it. 9349be9 looks such pins
up with the instance's brackets escaped and the bus index plain.

``flow/cluster/eco_hold.tcl`` was run once on ``2_hold.odb`` only as a probe
of the ``eco_route`` path. It routed 4 nets in one session, cleanly, and wrote
its database in 152 s. No revision A stage ran on a revision A database.

The old whole-cluster route was not run on the present views, so no like
comparison of the two routes on one ECO exists for revision B. No
whole-cluster ``check_drc`` and no DRC or LVS sign-off ran on these
databases. The flow constraints are cluster-b-eco-2's copy, which predates
the present ``constraints/cluster_flow.sdc`` and its case analysis on
``scan_en`` and ``scan_mode``.
