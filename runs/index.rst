Runs
====

One row for each run that decided something. Slack is at SS (0.63 V,
100 C) with the project's constraints, in ps. Each record gives the tool's
own lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`synth-lanes`
     - 0b2eee7 + RTL of 2a9ff6a
     - partition
     - synthesis, 3 and 4 lanes
     -
     -
     -
     -
     -
     - 30,592 / 37,898 cells
   * - :doc:`partition-place-1`
     - 243f120
     - partition
     - global and detailed placement, ideal clocks
     - +144.8
     - 0
     - +6.0
     - 2.5% of tiles at placement estimate
     -
     - 44,042 cells, 51.5%
   * - :doc:`partition-place-2`
     - b4c4c63
     - partition
     - placement with scan chains, ideal clocks
     - +21.4
     - 0
     - +12.0
     -
     -
     - 44,724 cells, 51.8%
   * - :doc:`partition-route-1`
     - b4c4c63, scripts of 24ec8e3 at the earlier grid pitch
     - partition
     - GDS, views and every sign-off check
     - -52.3
     - -323.9
     - +0.3 (FF)
     - 0
     - 0
     - 52,624 cells, 57.7%
   * - :doc:`partition-route-2`
     - RTL of b4c4c63, scripts of 24ec8e3
     - partition
     - ECO stage and fill, own timing session
     - +19.9
     - 0
     - +4.1
     - 0
     - 0 (router)
     - 53,149 cells
   * - :doc:`partition-place-3`
     - 6e1beb1
     - partition
     - clock tree
     - +26.6
     - 0
     - -32.5 (FF, table address, flow constraints)
     -
     -
     - 51,990 cells, 51.7% at placement
   * - :doc:`partition-grt-3`
     - 6e1beb1
     - partition
     - global route, three attempts, none converged after repair
     - -62.3 before repair
     -
     - -46.0 before repair
     - 0 before repair
     -
     - 51,990 cells before repair
   * - :doc:`partition-grt-4`
     - RTL of 6e1beb1, hold repair with delay cells
     - partition
     - global route after repair
     - +40.1
     - 0
     - -31.2 (FF, table address, flow constraints)
     - 0
     -
     - 47,296 cells after the tree
   * - :doc:`partition-route-3`
     - RTL of 6e1beb1, scripts of 00ae19f
     - partition
     - GDS and views; sign-off of every layout and timing check
     - -26.8 (sign-off)
     - -133.1
     - +1.4
     - 0
     - 0
     - 48,849 cells
   * - :doc:`partition-route-4`
     - RTL of 6e1beb1 (frozen), scripts of e10f0b7
     - partition
     - detailed route and GDS without the ECO stage; sign-off of every layout and timing check
     - +19.3 (sign-off)
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 48,839 cells, 51.7% at placement
   * - :doc:`cluster-grt-1`
     - cluster flow of this commit, partition views of b4c4c63
     - cluster
     - global route, repair stopped
     - -392.3 before repair
     - -78,097.4
     - -283.7 (FF) before repair
     - 0
     -
     - 24,714 cells after the tree
   * - :doc:`partition-eco-1`
     - RTL of 6e1beb1 (frozen), scripts of this commit
     - partition
     - clock sinks moved and hold repaired on the routed database in two ECO rounds; GDS, views and SIGNOFF PASS
     - +7.0 (sign-off)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 49,528 cells, 56.6% on the final layout
   * - :doc:`cluster-grt-2`
     - cluster tree by register groups, partition views of partition-route-1 and of the frozen RTL
     - cluster
     - global route after repair
     - -17.7
     - -27.1
     - -45.4 (FF)
     - 0
     -
     - 26,774 cells
   * - :doc:`cluster-route-1`
     - 70aac7b, partition views of partition-eco-1
     - cluster
     - detailed route to one short, final and GDS by hand, sign-off of every layout and timing check
     - +31.5 (sign-off)
     - 0
     - -10.1 (FF)
     - 0
     - 1 (router)
     - 24,889 cells, die 174.37 x 957.69 um
   * - :doc:`cluster-route-2`
     - scripts of the commit that adds this record, partition views of partition-eco-1
     - cluster
     - detailed route clean, hold round on the routes, final, GDS and sign-off
     - -19.6 (sign-off)
     - -162.5 (sign-off)
     - -10.8 (FF, sign-off)
     - 0
     - 0 (router)
     - 27,025 cells, die 174.37 x 957.69 um
   * - :doc:`partition-b-eco-1`
     - revision B on the database of partition-eco-1
     - partition, revision B
     - threshold swaps on the routed database, GDS, views and SIGNOFF PASS at 943 ps
     - +1.3 (sign-off)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 49,528 cells, 122 swapped
   * - :doc:`cluster-b-eco-1`
     - revision B on the database of cluster-route-2
     - cluster, revision B
     - first ECO round, stopped before routing (RSZ-0074)
     - -18.4 (flow, before the round)
     - -128.2
     - -30.9 (FF, flow)
     -
     -
     - 27,025 cells
   * - :doc:`cluster-grt-3`
     - c630b0f, interim partition views from the routed partition before its ECO rounds
     - cluster
     - tree and global route, with the crossing branches in the pin's column
     - -44.0 (flow, interim views)
     - -230.0
     - +2.5 (FF)
     - 0
     -
     - 27,194 cells
   * - :doc:`partition-eco-2`
     - c630b0f
     - partition
     - GDS, views and SIGNOFF PASS, ECO rounds with the in_valid constraints
     - +1.4 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 49,534 cells, 56.6%
   * - :doc:`cluster-route-3`
     - 9110825 to the routed database, f1ee35b from the hold round on; partition views of partition-eco-2
     - cluster
     - detailed route clean, hold round on the routes, final, GDS and sign-off but DRC
     - +13.6 (sign-off)
     - 0
     - -11.0 (FF, sign-off)
     - 0
     - 0 (router)
     - 25,855 cells, die 174.37 x 957.69 um
   * - :doc:`partition-b-eco-2`
     - revision B on the database of partition-eco-2
     - partition, revision B
     - threshold swaps on the routed database, GDS, views and SIGNOFF PASS at 943 ps
     - +3.2 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 49,534 cells, 139 touched
   * - :doc:`cluster-route-4`
     - e4c6cee to global route, 382a43a for detailed route; partition views of partition-eco-2
     - cluster
     - global route with the transition limit; detailed route stopped on 2 shorts at partition edges
     - +23.2 (flow, global route)
     - 0
     - -22.2 (FF, flow)
     - 0
     - 2 shorts (router)
     - 27,248 cells
   * - :doc:`cluster-route-5`
     - cluster-route-4's global route; c7c75a1 and 734a507 for detailed route, then the levelling, two hold rounds and final stage
     - cluster
     - routed clean after a reroute in its own session; sign-off fails hold at FF on 6 endpoints, electrical on 1 pin and clock-pin slew on 5
     - +4.1 (SS, sign-off)
     - 0
     - -6.9 (FF, sign-off)
     - 0
     - 0 (router); DRC not run; LVS clean
     - 27,411 cells
   * - :doc:`cluster-route-6`
     - cluster-route-5's database up to its second hold round; 9544ddc for the slew and path hold stages, the final stage and GDS
     - cluster
     - slew and path hold stages on the routed database; SIGNOFF PASS (setup +1.5 ps at SS, hold +6.2 ps at FF)
     - +1.5 (SS, sign-off)
     - 0
     - +6.2 (FF, sign-off)
     - 0
     - 0 (router); DRC clean; LVS clean
     - 27,423 cells
   * - :doc:`cluster-route-7`
     - cluster-route-6's routed database; 4840f7b for the levelling, hold and slew stages
     - cluster
     - levelling to the partitions' measured register latency, hold terms of the views at the partition pins; slew stage read -9.4 ps at SS behind a hold buffer timed without setup uncertainty; first hold round again: flat hold at FF +2.9 ps (pass), flat setup at SS -26.4 ps on in_valid[0]; stopped in the second hold round
     - -26.4 (SS, flat)
     - 
     - +2.9 (FF, flat)
     - 0
     - 0 (router)
     - 
   * - :doc:`cluster-route-8`
     - 365190a; partition views of 248f34a
     - cluster
     - from the floorplan on the widened views; levelled (hold at FF -28.7 ps before the hold rounds); stopped in the first hold round on scan_en, which case analysis had left unbuffered (2,777 pins, 98 ns of slew)
     - +34.2 (flow, levelled)
     - 0
     - -28.7 (FF, flow)
     - 0
     - 0 (router)
     - 
   * - :doc:`cluster-route-9`
     - db3fbc6, ECO stages at 0573c70; partition views of 248f34a
     - cluster
     - from the floorplan with the test inputs' trees buffered; one M6 spacing violation at partition 4's east edge survived both reroute rounds in the route session and cleared in a fresh session; levelling took the cfg_held path of a misplaced flag register to -61.5 ps at SS; the slew stage stopped on a short at partition 7's east edge
     - -62.4 (flow, second hold round)
     - -84.1
     - -14.5 (FF, flow, second hold round)
     - 0
     - 0 (router, after a fresh reroute session)
     - 27,962 cells
   * - :doc:`cluster-b-eco-2`
     - revision B on the final databases of cluster-route-5 and cluster-route-6; 318eb68, a497e03
     - cluster, revision B
     - setup and hold rounds routed clean; the path hold round stopped on 2 unrouted nets
     - +17.2 (flow, after the hold round)
     - 0
     - +5.7 (FF, flow)
     - 0
     - 0 (router)
     - 27,426 cells
   * - :doc:`cluster-b-eco-3`
     - cluster-b-eco-2's hold round; d5765e3 for the path hold round, the final stage and GDS
     - cluster, revision B
     - path hold round routed clean; SIGNOFF PASS at 943 ps (setup +10.6 ps at SS, hold +6.2 ps at FF)
     - +10.6 (SS, sign-off)
     - 0
     - +6.2 (FF, sign-off)
     - 0
     - 0 (router); DRC clean; LVS clean
     - 27,426 cells
   * - :doc:`clock-slew-1`
     - 7410d72; final databases of partition-eco-2, partition-b-eco-2, cluster-route-6 and cluster-b-eco-3
     - both, revisions A and B
     - clock-pin slew at TT on every clock pin; partitions pass (54.9 ps), clusters fail on one clock gate (162.7 ps against 60)
     -
     -
     -
     -
     -
     -
   * - :doc:`cluster-eco-route-1`
     - cluster-route-7's levelled database; ECO routing in a session of its own
     - cluster
     - first hold round routed with all other wires fixed: 236 nets in 2 sessions at 2 threads, and cluster-route-7's 1037 nets again in 34 min of routing CPU against 5 h 21 min
     - +3.4 (SS, flow)
     - 0
     - -9.3 (FF, flow)
     -
     - 0 (router); 0 between spliced and held wires (check_drc)
     -
   * - :doc:`cluster-b-eco-route-1`
     - cluster-route-6's final database, revision B views of 248f34a; a622359
     - cluster, revision B
     - setup and hold rounds routed in sessions of their own at 4 threads, 631 and 200 s against 4,878 and 2,448 s; the path hold round stopped before routing on a partition bus pin (FLW-1951)
     - +12.3 (SS, flow, after the hold round)
     - 0
     - -0.0 (FF, flow)
     -
     - 0 (router); 0 between spliced and held wires (check_drc)
     - 27,566 cells
   * - :doc:`cluster-route-10`
     - 9349be9 from placement, resumed at 9ac2196 and 0de59ea; partition views of 248f34a
     - cluster
     - from placement with the cfg_held flags fixed in their channels; routed clean, ECO stages in 28 min; sign-off started and cut off by a machine stop with every reported check passed; database lost
     - +15.4 (flow, final)
     - 0
     - +6.0 (FF, flow)
     - 0
     - 0 (router)
     - 25,682 cells
   * - :doc:`cluster-b-eco-4`
     - 0de59ea; final database of cluster-route-10, revision B views of 248f34a
     - cluster, revision B
     - setup round only (13 cells); sign-off cut off by a machine stop with every reported check passed; database lost
     - +24.8 (flow, 943 ps)
     - 0
     - +6.0 (FF, flow)
     -
     - 0 (router)
     - 25,682 cells
   * - :doc:`signoff-all-1`
     - 2fb4724 (make signoff in a work tree, partition routed by make route at bed1025); cluster B rebuilt from its path hold round at bf27f45
     - both, revisions A and B
     - all four layouts from the committed files, every own check passing; cluster B's first sign-off failed [frozen] placement on a widened hold buffer of revision A, fixed and signed off again
     - +6.1 / +5.3 partition, +29.0 / +30.2 cluster (sign-off, A / B)
     - 0
     - +6.0 (FF, sign-off, every configuration); flat +6.0 (A) and +6.0 (B)
     - 0
     - 0 (sign-off deck, sampled windows)
     - 49,527 / 26,888 cells
   * - :doc:`eco-shared-1`
     - ca36cd5
     - both, revision B
     - ECO rounds of both levels with the shared revision A cell count, on signoff-all-1's revision A
     - +10.5 partition (flow, 943 ps)
     - 0
     - +6.2 (FF, flow)
     -
     - 0 (router)
     - identical DEF to signoff-all-1 at every round
   * - :doc:`final-shared-1`
     - fcdd791
     - both, revisions A and B
     - final stage of all four layouts on the shared flow/scripts/finish.tcl, on signoff-all-1's databases
     - +11.3 partition A (flow)
     - 0
     - +7.0 partition A (FF, flow)
     -
     -
     - identical DEF, netlist and SPEF to signoff-all-1 for all four
   * - :doc:`release-1.0`
     - b38ca1b (v1.0), make signoff in a clean clone with an empty build/
     - both, revisions A and B
     - release 1.0: all four layouts, SIGNOFF PASS for all four configurations, every own check passing, hand-off views
     - +6.1 / +5.3 partition, +29.0 / +30.2 cluster (sign-off, A / B)
     - 0
     - +6.0 (FF, sign-off, every configuration); flat +6.0 (A) and +6.0 (B)
     - 0
     - 0 (sign-off deck, sampled windows)
     - 49,527 / 26,888 cells
   * - :doc:`signoff-all-2`
     - 94b747a (partition layout), c38f0d8 and 4741c14 (make signoff, partition B's sign-off)
     - both; partitions signed off, cluster in progress
     - partition A and B: layouts, SIGNOFF PASS with scan_en timed in shift mode; cluster A: detailed route left 3 shorts and its reroute stopped on a script error, corrected in 59aeab0
     - +6.1 / +5.3 partition (sign-off, A / B)
     - 0
     - +6.0 (FF, sign-off, both partitions)
     - 0
     - 0 (sign-off deck, sampled windows)
     - 49,527 cells (partition)
   * - :doc:`signoff-all-3`
     - c52e44b (make signoff), 5798497, 56510e3 and 2bfb7b7 (the cluster's first hold round)
     - both; partitions signed off, cluster in progress
     - partition A and B: the same layouts, SIGNOFF PASS; cluster A: detailed route clean after the stage's own reroute, first hold round clean after the further try for shorts against the power grid; final database and GDS written, not yet signed off
     - +6.1 / +5.3 partition (sign-off, A / B); cluster A +23.1 at its final stage (flow)
     - 0
     - +6.0 (FF, sign-off, both partitions); cluster A +6.0 at its final stage (flow)
     - 0
     - 0 (sign-off deck, sampled windows, partitions)
     - 49,527 cells (partition), 26,381 (cluster A top)
   * - :doc:`signoff-all-4`
     - 410ff9f (sign-off of the layouts of signoff-all-3) and f5310ce (make signoff)
     - both, both revisions
     - all four configurations SIGNOFF PASS at f5310ce, after the further try for power shorts also reroutes nets over its moved cells and the clusters list the new crossings; flat timing of both clusters fails by 2.6 ps of hold in shift mode at FF; every other own check passes
     - +6.1 / +5.3 partition, +17.0 / +25.6 cluster (sign-off, A / B)
     - 0
     - +6.0 partition, +5.8 cluster (FF, sign-off); flat -2.6 (A) and -2.5 (B) in shift mode at FF
     - 0
     - 0 (sign-off deck, sampled windows)
     - 49,527 cells (partition), 26,381 (cluster A top), 26,383 (cluster B top)
   * - :doc:`signoff-all-5`
     - 1963299 (make signoff; flat timing of revision B started again by hand) and e3b51a3 (make signoff again, every step passed)
     - both, both revisions
     - all four configurations SIGNOFF PASS after cluster A's last hold round takes the top's first scan flip-flops to 15 ps at FF; flat timing of both clusters passes in every mode and corner; every own check passes; both clusters SIGNOFF PASS under the release bars
     - +6.1 / +5.3 partition, +17.0 / +25.6 cluster (sign-off, A / B)
     - 0
     - +6.0 partition, +5.8 cluster (FF, sign-off); flat +6.1 (A) and +5.1 (B) in shift mode at FF
     - 0
     - 0 (sign-off deck, sampled windows)
     - 49,527 cells (partition), 26,388 (cluster top, both revisions)
