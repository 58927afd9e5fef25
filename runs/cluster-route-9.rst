Cluster with the test inputs' trees buffered
============================================

The same build as cluster-route-8 at db3fbc6, in which ``scan_en`` and
``scan_mode`` are released from case analysis while the port buffers and
each electrical repair run. ``make cluster-gds CLUSTER_THREADS=14`` from the
floorplan.

.. image:: cluster-route-9.png

The picture shows the routed database of the fresh reroute session below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Cells
     - Wall time
   * - ``3_place`` (ideal clocks)
     - -31.6 (cluster-route-8: -88.9)
     - -6.8 / -17.7
     - 24,085 (24,077)
     - 252 s
   * - ``4_cts``, after repair
     - +16.3 (+19.7)
     - -37.6 / -151.8 (-23.1 / -45.5)
     - 25,618, 717 hold buffers
     - 157 s
   * - ``5_1_grt``, before repair
     - -259.4 (-10.6)
     - -18.7 / -945.1
     -
     -
   * - ``5_1_grt``, after repair
     - -11.8 (+24.0)
     - -11.0 / -12.6 (-9.9 / -9.9)
     - 27,962, 1,002 hold buffers (26,501, 856)
     - 1,997 s (804 s)

The scan enable tree added 8 cells at placement, and the check on slew
passed at both stages. The global routes differ more than that suggests:
M7 carries 13.7% of its capacity against 19.9% in cluster-route-8, where the
unbuffered 2,777-pin ``scan_en`` net ran on it, and M2 to M4 carry more. The
setup miss after repair is one path, from ``g_partition[1].u_partition``'s
``cfg_held`` to ``u_cfg_chain/held[1]``, through 15 SLVT buffers over the
channel (arrival 1,931.6 ps against 1,919.9 ps required at SS, with the
partition's clock-to-output of 508.7 ps from its view).

Detailed route
--------------

The router ended with one violation, and the stage's two reroute rounds
left it in place:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:g_partition\[4\].u_partition net:net19380
   	bbox = (166.1580, 527.1040) - (166.1970, 527.1360) on Layer M6

``net19380`` runs from the long-wire buffer ``wire19380`` in the channel
above partition 4 (131.8, 574.3 um) to ``wire19379`` in its east strip
(166.8, 515.2 um), so it passes the partition's east edge on M6 for 59 um.
Each round moved the strip cells beside it 2 um east and rerouted up to 24
nets, and the router drew the same wire at the same place. Each round swept
the whole block (about 15 minutes at 14 threads).

The make run was stopped by mistake during its first reroute round in a
fresh session. That round was then run by hand with the recipe's own
command (``flow/cluster/reroute.tcl`` at 13 threads on the stage's unclean
database and its DRC report): 52 violations after its 0th iteration, 0
after its 1st, 0 antenna violations and 0 unrouted nets, 31 minutes. The
database is kept outside the stage's output, so the stage is not yet
complete in the build. Not run: extraction, the level, hold, slew and path
hold stages, flat timing and sign-off.

ECO stages
----------

The clean routed database went into the build, and the ECO stages ran on
it at 0573c70, where each stage routes its nets in a session of its own
(``make cluster-gds CLUSTER_THREADS=14``, stamps of the finished stages
refreshed by hand since only the ECO routing had changed).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Nets routed, sessions
     - Wall time
   * - ``5_3_level``
     - -13.1 to -61.5
     - -31.4 / -22,622 to -28.6 / -253.9
     - 106, 2
     - 439 s
   * - ``5_4_hold``
     - -62.4
     - -14.5 / -38.0
     - 198, 2
     - 652 s
   * - ``5_5_hold``
     - -62.4
     - -14.5 / -38.0
     - 14, 1
     - 275 s
   * - ``5_6_slew``
     - failed
     -
     - 4 sessions
     -

The three stages took 23 minutes. In cluster-route-7 the level stage and
the first hold round alone took about 57 minutes. Each merged check found
no violation between the ECO's wiring and the rest.

Levelling raised the partitions' clock pins by 90 to 120 ps, so that the
partitions' registers came to the top's mean (SS: top 1,061.3 ps, pins 799.5
to 837.7 ps plus the partition's 246.6 ps). Setup at SS fell to -61.5 ps on
the ``cfg_held`` path that global route had left at -11.8 ps. The placer had
put ``u_cfg_chain/held[1]`` at (48.9, 804.9) um, five channels north of its
partition's pin at (85.3, 222.8) um, so 628 ps of buffered wire lay behind
the partition's 507 ps output arc in one cycle. The flag of partition 0
stayed one channel north of its own, and the busy flag that gathers all
eight came to -4.8 ps. The fix is in the placement stage (c41b480), and the
cluster is built again from its placement (cluster-route-10).

The slew stage stopped after four routing sessions on one short, on M6 at
partition 7's east edge:

.. code-block:: text

   violation type: Short
   	srcs: net:net16088 inst:g_partition\[7\].u_partition
   	bbox = (166.1330, 875.8400) - (166.1580, 875.8720) on Layer M6

The partition is fixed in the session as well, so each session drew the same
wire on the same guides. 9349be9 gives the ECO rounds the route stage's
remedy, which moves the named nets' cells within 2 um of a partition clear
of it and routes the partition's pin nets beside the short again. Run again
by hand with it, the stage moved 13 cells, routed 37 nets in 3 sessions and
334 s, and ended clean. The same remedy in sessions of their own cleared
the route stage's short above in 74 s on the unclean database, where the
two whole-block rounds had taken 15 minutes each.

Not run on this database: the path hold stage, the final stage, sign-off
and flat timing.
