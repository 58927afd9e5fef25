Cluster on the final partition views, routed to one short
=========================================================

The cluster was built from its netlist on the final views of the partition
(:doc:`partition-eco-1`, 157.95 x 105.30 um) with the register tree of
:doc:`cluster-grt-2` and two changes to its levelling. On the first
floorplan detailed routing did not converge, because the partitions' M6 pins
lay off the cluster's M6 tracks. With the partitions on the M6 track grid
the cluster routed to a single short, and the final stage, GDS and sign-off
were run on that database. The stages of the routed run were::

    make synth-cluster
    make -f Makefile -f flow/cluster/rules.mk CLUSTER_BUILD=build/cluster_c CLUSTER_THREADS=8 cluster-gds

at 8 threads, with the scripts of 70aac7b.

.. image:: cluster-route-1.png

Clock tree
----------

In :doc:`cluster-grt-2` every register group was raised to the latest group,
and the clock latency rose to 1,300 ps at SS. On this placement the latest
group was again a branch behind a clock gate spread over two channels: cfg
stage 6 had 135 registers in channel 6 and one in channel 7. Its gate drove a
branch buffer in each channel, and that branch arrived at 1,127.0 ps, 168 ps
after the next groups (the counter banks of partitions 0 and 4, 958.6 ps).

``flow/cluster/cts.tcl`` now moves the registers of a clock gate into the
channel that holds at least three quarters of them, before the groups are
formed, and legalises them there. A gate whose registers are split more
evenly still gets a buffer in each channel. Here one register was moved.

``level_clock_tree`` in ``flow/cluster/common.tcl`` took the latest point
afresh on every round, so a point that one round had raised past the latest
set a new target for the next. The target is now fixed before the first round.

A trial on the interim views (``build/h_clu8/early``) also placed each
region buffer at the middle of its groups instead of on the trunk's column.
The nets from the branch drivers then ran sideways into every channel, the
groups ended 70 to 76 ps later, and the north strip's region buffer saw
328.7 ps of slew at SS. That change was taken out again before the run on the final views.

.. list-table::
   :header-rows: 1

   * - Clock at SS (FF)
     - :doc:`cluster-grt-2`
     - This run
   * - register groups before levelling
     - 691.9 to 1,182.1 ps
     - 692.3 to 1,015.6 ps
   * - delay buffers, tree stage and global route
     - 317 and 121
     - 164 and 50
   * - top core_clk registers, mean at global route
     - 1,299.7 (829.4) ps
     - 1,059.4 (684.2) ps
   * - top core_clk registers, spread
     - 32.6 (69.5) ps
     - 37.6 (54.4) ps
   * - partition clock pins, spread
     - 22.7 (37.6) ps
     - 28.8 (14.0) ps

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - placement
     - -21.5 / -21.5 ps
     - +0.1 ps
     - 23,276 cells
   * - clock tree, after repair
     - +6.1 ps
     - -12.4 / -33.8 ps
     - 24,707 cells, 618 hold buffers
   * - global route, before levelling
     - -22.4 / -124.0 ps
     - -23.9 / -407.5 ps
     - overflow 0, 12.99% usage
   * - global route, after repair
     - -15.0 / -32.9 ps
     - -4.6 / -5.4 ps
     - 25,046 cells, 717 hold buffers
   * - detailed route, stopped
     -
     -
     - 34,340 violations after the first pass

Hold at SS was +9.6 ps and setup at FF +204.6 ps after global route. The
figures are the flow's own, from ``build/pcv_cluster/logs``. The interim
views gave -41.8 ps of setup and +0.5 ps of hold at global route
(``build/h_clu8/early``), with the region buffers moved as above.

Ingress valid
-------------

Four of the five setup misses at global route are ``in_valid`` into a
partition, through one port buffer::

    in_valid[7]  -> g_partition[7].u_partition  -15.0 ps
    scan_in[160] -> u_bcast/data[4]             -8.4 ps
    in_valid[3]  -> g_partition[3].u_partition   -4.9 ps
    in_valid[6]  -> g_partition[6].u_partition   -3.4 ps
    in_valid[4]  -> g_partition[4].u_partition   -1.3 ps

The input delay (392 ps) counts from the reference register at 1,130.0 ps
(late), and the partition pin is captured at 732.3 ps (early), with 150.9 ps
of setup from the partition's view. The 5% derates on both clock paths take
92 ps of the window, and no reconvergence credit is given against a reference
pin. Partition 7 ended the levelling 19.4 ps ahead of the registers' mean, so
it has the worst miss. The final views gave in_valid 35 ps less setup than the
interim ones (150.9 against 185.8 ps), and hold on in_valid now passes at FF.

Detailed route
--------------

The router read 1,001 DRT-0419 warnings (its message limit) of the kind::

    No routing tracks pass through the center of Term g_partition\[0\].u_partition/in_bytes[0]

Every one of the partition's 553 M6 pins lies off the cluster's M6 tracks,
4,424 in all. The partitions stand on a pitch of 116.64 um, a multiple of the
row height and the M4 pitch but 1,822.5 M6 pitches, so even partitions lie
48 nm and odd ones 16 nm off the track. The ports facing them were put on
track, and each bit has to jog on M6, where the technology allows rectangles
only. The first pass ended with 34,340 violations, most of them on M6 and V6:

.. list-table::
   :header-rows: 1

   * - Violation
     - M6
     - V6
     - All layers
   * - Rect Only
     - 10,628
     - 0
     - 10,628
   * - Short
     - 6,381
     - 2,763
     - 10,832
   * - eolKeepOut
     - 5,017
     - 0
     - 7,626

That pass took 35 minutes, and the second was at 31,856 violations after 14
more, so the run was stopped after 53 minutes.

``flow/cluster/floorplan.tcl`` now puts the partition origins and their
pitch on multiples of 0.192 um, the common multiple of the M4 and M6 pitches,
and leaves the row grid, which would have raised the pitch to 120.96 um. The
pitch is 115.392 um, the channels 10.09 um and the die 174.37 x 957.69 um.
Only 16 M6 pins stay off track, two in each partition, which lie off the
partition's own grid. The grid stage wrote the same bump sources as before.

That floorplan was run to GDS in ``build/cluster_c`` at 8 threads. A run of
the same scripts at 4 threads (``build/h_clu8/m6``) gave the same figures up
to global route and was stopped in detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - placement
     - +112.7 ps
     - +0.4 ps
     - 23,287 cells; 10 top chains of 216 to 282 flops
   * - clock tree, after repair
     - +4.1 ps
     - +1.4 ps
     - 24,625 cells, 548 hold buffers; 7 gate registers gathered
   * - global route, after repair
     - +6.7 ps
     - -5.0 / -8.5 ps (``scan_in[166]``, ``scan_in[165]``)
     - overflow 0, 13.17% usage; 24,889 cells; 403 s
   * - detailed route
     -
     -
     - 8,098 violations after the first pass, 1,886 after the second, 1 at the end; 53 minutes
   * - final, on the route stage's failed database
     - +47.9 / 0 ps
     - -16.3 / -119.6 ps
     - 24,889 cells, 14,545 taps

The first pass left no DRT-0419 and no rectangle violation on M6. The router
ended with one short::

    violation type: Short
        srcs: inst:g_partition\[6\].u_partition net:net9093
        bbox = (166.0050, 743.6800) - (166.1580, 743.7120) on Layer M6

``net9093`` is a partition ``scan_out`` bit that runs north in the east
strip, and its M6 wire overlaps partition 6's east edge by 0.153 um. The
route stage stops on any violation, so the final stage and the GDS rule were
run by hand on ``5_2_route-failed.odb`` to measure the rest of the cluster.
``make`` does not reproduce that step, and the short is open.

Sign-off
--------

Sign-off ran in two parts at once: every layout and timing check
(``signoff run signoff/pcv_cluster.toml --only lock,design,size,gatesim,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``)
and the decks (``--only drc,lvs --out build/signoff/c_drc``). Bench,
coverage and mutants were left out, since CI runs them on this RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +31.5 ps at SS (``in_valid[4]``); hold +7.0 ps at SS; hold at FF -10.1 ps, 9 endpoints from top ``scan_in`` ports to partition ``scan_in`` pins
   * - clocks
     - pass: core_clk port registers within 11.9 ps, fabric_clk within 3.3 ps, clock slew 38.0 ps at TT; skew 40.7 ps, latency 916 ps at SS
   * - electrical
     - fail: slew at SS on 23 pins, worst ``u_cfg_chain/_1521_/A`` 372 ps against 320
   * - ir
     - fail: 4.34% VDD, 3.67% VSS against 2.5, worst inside partitions 0 and 2 (memory power an estimate)
   * - power
     - 470.6 mW at SS on the workload run (memory power an estimate)
   * - routing
     - fail: the one M6 short above
   * - crossings
     - fail: 481 crossings have no entry, and three entries match nothing
   * - structure
     - fail: ``ahb_htrans[0]`` is unread and not listed
   * - lvs
     - pass
   * - drc
     - pass: the deck ran 258 rules on 346 of the die's 1,728 windows (55 minutes)
   * - placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions, levels, size, equiv, rtl, gatesim
     - pass
   * - goals
     - open: the throughput needs the bench figure, which this split run left out

Sign-off counts 24,889 cells on a die of 174.37 x 957.69 um (166,989 um2),
11,913 of them logic cells, buffers and ties aside.

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and SPEF in sta,
with every partition's own parasitics, one corner and mode a session. The
damaged partition SPEF (every capacitance twenty times) failed as it must.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Worst setup
     - Worst hold
     - Ports
   * - SS, func
     - +9.2 ps (``in_valid[4]`` to partition 4's bank 0 clock gate)
     - +5.6 ps
     - pass
   * - FF, func
     - +247.0 ps
     - -16.3 ps (``scan_in[159]`` into partition 7)
     - fail: ``in_valid[3]`` hold -8.1 ps
   * - SS, shift
     - +3,455.4 ps
     - +9.3 ps
     - pass
   * - FF, shift
     - +3,840.9 ps
     - +1.2 ps
     - pass

Open
----

* Hold at FF in flat timing, on the top scan inputs into the partitions
  and on ``in_valid[3]``, which the views do not show.

* The M6 short between ``net9093`` and partition 6, and a route stage that
  ends clean under ``make``.
* Hold at FF on the top scan inputs into the partitions (-10.1 ps), and the
  23 slew pins at SS.
* IR drop of 4.34% against the cluster's share of 2.5%. The drop lies inside
  the partitions, so the cluster's straps and bumps above them come first.
* The crossing entries of the laid-out cluster, and an ``[[allow]]`` entry
  for ``ahb_htrans[0]``.
* The partition pins are levelled to the latest point in steps of about
  24 ps, and ended up to 22.9 ps ahead of the registers' mean at global
  route. Levelling them to the registers' mean in smaller steps would give
  ``in_valid`` that margin back.
