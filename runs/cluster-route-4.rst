Cluster with the transition limit and relays: route stopped on two shorts
==========================================================================

The cluster was rebuilt from its floorplan with ``make cluster-gds`` on the
partition views of :doc:`partition-eco-2`: placement, the tree and global
route at 12 threads with the scripts of e4c6cee, detailed route at 14
threads with those of 382a43a. Against :doc:`cluster-route-3` the changes
are:

- the cluster's constraints limit transitions to 320 ps on every pin
  (ed1f735), because on cluster-route-3's extraction 101 partition scan
  inputs and 10 ``cfg_data`` pins of partition 0 lay over 320 ps at SS, the
  worst at 4.9 ns, while the partition views carry no limit,
- register regions two channels from their group driver are fed through a
  relay in the channel between,
- levelling takes the mean of the SS and FF arrivals as a point's time,
- a new stage levels the tree once more on the routed cluster's extraction
  (``flow/cluster/level.tcl``, tried below on cluster-route-3's database).

The detailed route stage stopped with FLW-1601 on two shorts, so no routed
database, hold round, GDS or sign-off exists for this run.

.. image:: cluster-route-4.png

The picture is of the database that the route stage wrote on failing
(``5_2_route-failed.odb``, through DEF).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - placement
     - +51.1 ps
     - -7.2 / -15.2 ps
     - 23,906 cells; 230 s
   * - clock tree, after repair
     - +14.0 ps
     - -10.2 / -14.5 ps
     - 25,487 cells, 764 hold buffers; registers within 46.4 ps at FF, pins within 13.6 ps at SS and 17.4 ps at FF; 194 s
   * - global route, before levelling
     - -152.5 ps
     - -5.2 / -6.9 ps
     - no overflow (15.45% usage); registers within 62.6 ps at FF, pins within 48.7 ps at SS
   * - global route, after repair
     - +23.2 ps
     - -22.2 / -42.5 ps
     - 27,248 cells, 1,007 hold buffers, 46 levelling buffers; repair_design fixed 835 slew violations with 1,466 buffers in 781 nets; registers within 33.2 ps at FF (was 48.0), pins within 4.2 ps at FF (was 23.5); 1,556 s
   * - detailed route
     -
     -
     - 2 shorts after the main route (51.5 min at 12 threads), the same 2 after a reroute; at 14 threads the same 2 after the main route and after each of two reroutes; FLW-1601

Most of the slack before levelling at global route is the slew on the long
nets into the partitions, which repair_design then buffered. Global route
took 1,556 s, against 843 s, for that repair.

The shorts
----------

Both are on M6 at a partition's east edge, named against the partition and
a long-wire net of repair_design::

    violation type: Short
        srcs: inst:g_partition\[2\].u_partition net:net19084
        bbox = (166.0050, 277.3760) - (166.1580, 277.4080) on Layer M6
    violation type: Short
        srcs: inst:g_partition\[4\].u_partition net:net16087
        bbox = (166.0050, 502.2080) - (166.1580, 502.2400) on Layer M6

Each net's buffer stood in the first site of an east strip row, 0.65 um from
the partition's edge (166.158 um). In the first attempt (12 threads, scripts
of e4c6cee) the stage's reroute gave the nets fresh guides and kept the same
shorts, and the attempt was stopped in its second reroute. The second attempt
(14 threads, 382a43a) found the same two shorts and moved both buffers 2 um
clear of the partition before each reroute: net19084 then ran on M2 and M3
only, away from the edge, and the router still reported both shorts at the
same boxes. Each box
lies inside the partition's M6 obstruction, between two of its M6 egress
pins (``out_data[221]`` and ``out_data[223]`` of partition 2), where the
written routes of net19084 no longer had any shape. The route stage now also
gives the nets of a partition's pins within 1 um of such a short fresh
routes, and moves their cells beside a partition too (53edf4f and the commit
after it). That round, run alone at 14 threads in a scratch folder on this
run's failed database, rerouted 26 nets (the two named ones and 24 egress
nets of partitions 2 and 4), moved the 24 egress port buffers 2 um east, and
ended with no violation after 33 min (another route shared the cores for
most of it). The route stage itself was not run again with it.

This run's layout on its extraction
-----------------------------------

The scratch reroute's database was extracted with ``flow/cluster/extract.tcl``
and given to ``flow/cluster/level.tcl`` in another scratch folder (14
threads). Before the levelling, on the extraction::

    SS setup: wns 5.2 ps, tns 0.0 ps; hold: wns -11.7 ps, tns -61.7 ps
    FF setup: wns 222.0 ps, tns 0.0 ps; hold: wns -53.4 ps, tns -10977.4 ps
    clock latency core_clk SS: registers min 989.9, max 1098.2, mean 1062.4 ps, skew 108.2 ps over 2535 pins
    clock latency core_clk FF: registers min 630.6, max 737.8, mean 698.6 ps, skew 107.2 ps over 2535 pins
    clock latency partition pins SS: min 728.5, max 759.7 ps, skew 31.2 ps
    clock latency partition pins FF: min 485.1, max 503.4 ps, skew 18.3 ps
    clock levelling on the extraction: 32 points, 810.8 to 910.5 ps
    clock levelling on the extraction: 78 delay buffers of 19.5 ps, 902.2 to 922.3 ps expected

So the relays and the levelling at both corners on the global routes did not
keep the registers together on the extraction (107.2 ps at FF, against
33.2 ps on the global routes); the levelling stage remains needed. Setup at
SS is down to +5.2 ps on the extraction, against +23.2 ps in the flow on the
global routes.

The stage put 78 delay buffers ahead of the early points, legalised them,
routed 105 nets again with no violation and no unrouted net (24.6 min of
detailed route, part of it beside a CI run), and extracted:

.. list-table::
   :header-rows: 1

   * - On the extraction
     - Before
     - After
   * - registers' spread, SS / FF
     - 108.2 / 107.2 ps
     - 50.0 / 61.1 ps
   * - partition pins' spread, SS / FF
     - 31.2 / 18.3 ps
     - 21.9 / 15.9 ps
   * - partitions' own registers against the top's mean, FF
     -
     - -10.5 to +5.4 ps
   * - setup WNS at SS
     - +5.2 ps
     - +15.2 ps
   * - hold WNS / TNS at FF, before the hold round
     - -53.4 / -10,977.4 ps
     - -33.5 / -191.0 ps

The registers came out wider than the 20 ps that the stage expected, so a
second pass on the new extraction, or chains measured per point, is the next
step. The hold round and the later stages were not run on this database.

Levelling on the extraction, tried on cluster-route-3
-----------------------------------------------------

``flow/cluster/level.tcl`` ran at 3 threads in a scratch folder on the routed
database and extraction of :doc:`cluster-route-3` (an earlier revision of
the stage, whose first round rounded to the nearest buffer). It put 81 delay
buffers ahead of the early points, routed 110 nets again with no violation,
and extracted:

.. list-table::
   :header-rows: 1

   * - On the extraction
     - Before
     - After
   * - registers' spread, SS / FF
     - 99.2 / 113.8 ps
     - 62.9 / 40.5 ps
   * - partition pins' spread, SS / FF
     - 53.0 / 49.0 ps
     - 23.7 / 15.2 ps
   * - partitions' own registers against the top's mean, FF
     - -30.9 to +18.1 ps
     - -9.3 to +5.9 ps
   * - setup WNS at SS
     - +45.5 ps
     - +36.8 ps
   * - hold WNS / TNS at FF, before the hold round
     - -77.6 / -6,980.2 ps
     - -31.4 / -319.6 ps

The stage predicted the points between 985.6 and 1,007.6 ps (mean of SS and
FF) before routing; its first round now rounds down, because its guess of a
buffer's step (18 ps) was short of the measured 19.5 ps.

Open
----

* The route stage with the partition pin nets in its reroute, then the
  levelling stage, the hold round, final, GDS and sign-off of the cluster.
  A third attempt of the route stage was stopped during its main route so
  that the scratch reroute had the cores.
* Flat timing's worst hold misses on cluster-route-3 are top-only paths
  whose port reference lay 23 ps before sign-off's at FF (703.6 against
  726.9 ps for ``scan_in[167]``). In the flat netlist the constraints' mean
  arrival takes in the partitions' own registers too; why that mean is
  earlier was not measured.
