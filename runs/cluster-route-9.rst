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
