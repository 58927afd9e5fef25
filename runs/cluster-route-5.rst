Cluster routed clean with a reroute in its own session, levelled, two hold rounds, sign-off
==========================================================================================

The cluster's placement, tree and global route are those of
:doc:`cluster-route-4` (scripts of e4c6cee, partition views of
partition-eco-2). From there ``make cluster-gds CLUSTER_THREADS=14`` ran
detailed route with the scripts of c7c75a1, the reroute round of 734a507, the
levelling stage, the hold round, a second hold round (9d0ec08),
the final stage and GDS.

.. image:: cluster-route-5.png

Route
-----

The main route (14 threads) ended with the same two M6 shorts as
cluster-route-4, at partition 2 (166.005, 277.376) and partition 4
(166.005, 502.208). Both in-session reroute rounds of the route stage (52 and
then 31 nets without wires, the partition pin nets beside each short and 24
egress port buffers moved 2 um east) kept both shorts at the same boxes. In
the failed database the named nets have no M6 shape in either box (read from
its DEF), and no other net or special net has one. The same round in a new
OpenROAD session on that database (``flow/cluster/reroute.tcl``, 31 nets,
five buffers moved) ended with 0 violations, 0 antenna violations and no
unrouted net in 1,470 s. The route rule now runs such rounds, up to two, each
in a session of its own; for this run the first round was started by hand
with the rule's own command and environment on the database that the
unchanged ``detail_route.tcl`` had written, and the later stages ran from
make.

Stages on the extraction
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - route, extracted
     - +5.2 ps
     - -53.4 / -11,036.4 ps
     - registers within 108.2 ps at SS, 107.1 ps at FF; partition pins within 18.3 ps at FF
   * - levelling (``5_3_level``)
     - +15.2 ps
     - -33.5 / -191.1 ps
     - 78 delay buffers, 105 nets routed again, 0 violations; registers within 50.0 ps at SS and 61.1 ps at FF, partition pins within 21.9 / 15.9 ps; 1,575 s
   * - hold round (``5_4_hold``)
     - +15.2 ps
     - -9.4 / -46.0 ps
     - 73 hold buffers, delay cells before 6 pins, 11 drivers sized for slew, 187 nets routed again, 0 violations; 1,584 s
   * - second hold round (``5_5_hold``)
     - +11.3 ps
     - -9.7 / -42.3 ps
     - 1 hold buffer, a delay cell before 1 pin, 2 drivers sized, 8 nets routed again, 0 violations; 1,449 s
   * - final
     - +11.3 ps
     - -9.7 / -42.3 ps
     - 27,411 cells, 8 partitions; 184 s

The levelling gave the same figures as in the scratch run of cluster-route-4.
The first hold round, timed without parasitics on the nets it changed, ended
at -9.4 ps at FF once extracted. The second round left the same endpoints:
they are the first scan flops of the top's chains (``scan_in[160]`` to
``scan_in[168]``). Read on the final extraction, the worst of them,
``u_counters/g_part[0].g_counter[2].count_q[6]/SI``, has +28.1 ps of setup at
SS and -9.7 ps of hold at FF. Its clock arrives 24 ps after the registers'
mean at FF and about 8 ps before it at SS, and the 5% derates widen that
on a latency of 720 to 1,100 ps. A delay cell there costs about 2.6 times
its FF delay at SS, so the round's delay-cell step, which needs 50 ps of
setup at SS, passed them over. Moving those flops' clock or starting the
chains on flops of a branch that tracks the mean is the next step; neither
was tried.

Sign-off
--------

``signoff run signoff/pcv_cluster.toml`` ran in parts, each with its own
``--out``: logic, timing and layout with ``--record`` (1,401 s on 6 jobs),
function and project, LVS, and bench, slack and goals together. DRC was not
run on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`cluster-route-3`
     - This run
   * - setup at SS
     - +13.6 ps
     - +4.1 ps (``scan_in[168]`` into a counter's scan input; TT +144.9 ps)
   * - hold at FF
     - -11.0 ps, 8 endpoints
     - -6.9 ps, 6 endpoints, 22.1 ps in all, worst ``scan_in[166]`` into
       ``u_counters/g_part[0].g_counter[2].count_q[6]/SI``; SS +8.3 ps, TT +13.2 ps
   * - electrical
     - 2 pins (342.9 ps clock slew, 186.5 fF)
     - slew at SS on ``place16145/A``, 349.4 ps against 320
   * - clocks
     - pass (port skew 19.9 ps)
     - fail: clock-pin slew at TT on 5 of 2,751 pins, worst 68.4 ps against 60
       (``u_counters/g_part[5].g_counter[1].count_q[25]/CLK``); port skew 23.8 ps
       at SS, 25.5 ps at FF (at most 49)
   * - IR drop, VDD / VSS
     - 1.93% / 1.95%
     - 1.93% / 1.95%
   * - power at SS
     - 470.7 mW
     - 470.9 mW (memory power an estimate)
   * - routing, crossings, structure, equiv, grid, macros, placement, corners,
       parasitics, sdc, constrained, exceptions, rtl, power, ir, size, mutants,
       levels
     - pass
     - pass
   * - bench, coverage, gatesim, goals, LVS
     - pass
     - pass
   * - DRC
     - not run
     - not run

The partition pins over the transition limit that cluster-route-3 would have
had are gone: electrical names one signal pin. Flat timing, the scan shift of
the cluster chains and the cluster's DRC were not run on this layout.
