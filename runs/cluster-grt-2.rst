Cluster clock tree against the global routes
============================================

:doc:`cluster-grt-1` met setup within 137 ps and hold at both corners after
the clock tree, and lost both at global route. This run traced the jump to
the clock nets, rebuilt the top's register tree and the trunk, levelled the
tree once more on the routes, and bounded ``scan_en``. The partition views
are still those of :doc:`partition-route-1` (157.14 x 104.76 um), and the
stages were run from the floorplan to global route at 4 threads::

    make -f Makefile -f flow/cluster/rules.mk CLUSTER_BUILD=build/h_clu7/cluster \
      PARTITION_VIEWS=build/h_clu6/partition_views PARTITION=build/h_clu6/scratch \
      CLUSTER_SYNTH_SUM=frozen -o build/pcv_cluster/1_synth.v cluster-grt

.. image:: cluster-grt-2.png

The picture is the congestion map of the first global route.

Diagnosis
---------

The tree of :doc:`cluster-grt-1` was loaded again and timed twice, once with
the tree stage's estimate (Steiner trees, clock wires at M7's resistance) and
once on a global route without repair. Every clock net's delay from its
driver to its latest sink was compared between the two.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Tree stage
     - Global route
   * - top registers, core_clk
     - 693.6 to 971.7 ps (278.1)
     - 723.9 to 1,131.2 ps (407.4)
   * - partition clock pins
     - 530.7 to 546.7 ps (16.0)
     - 575.7 to 634.4 ps (58.7)
   * - setup WNS
     - -149.7 ps
     - -160.9 ps
   * - hold WNS at FF
     - +6.0 ps
     - -141.5 ps

Two kinds of net grew. The builder had clustered the 134 top registers
outside the clock gates into 16 leaves of 7 to 13 flops, several of which
joined the cfg and stat chain stages of two channels, 117 um apart. Those
leaf nets drive registers only, so the global router gave them the signal
layers, and they ran on M2 and M3::

    clknet_4_5__leaf_clknet_registers_regs   hpwl 153.5 um  62.4 -> 184.2 ps  guides M2 143, M3 123 um
    clknet_4_10__leaf_clknet_registers_regs  hpwl 162.1 um  68.3 -> 161.5 ps  guides M2 88, M3 153, M4 29 um
    clknet_4_8__leaf_clknet_registers_regs   hpwl 314.5 um 228.3 -> 304.0 ps  guides M2 119, M3 129, M7 109 um

The trunk nets, which drive buffers and keep M5 to M7, took detours instead.
``clknet_trunk_branch_1`` (117 um from channel 3 to channel 2) left its
buffer on M6 for 47 um, climbed to M7 at x = 130.5 um and came back, so its
delay went from 13.3 to 43.3 ps. Its buffer stood under the M7 strap pair at
x = 81.2 um, among the grid's via stacks. Partitions 0 to 3 hang from that
branch and arrived about 45 ps after partitions 4 to 7.

Fixes
-----

``flow/cluster/cts.tcl`` keeps the trunk and the partition branches and
rebuilds the register side:

* Every clock gate of ``core_clk`` gets a buffer beside it, and the plain
  registers of each channel and of the north strip share one. A gate whose
  registers lie in two channels (cfg stage 2 here) gets one buffer for each
  channel behind it. Region buffers in each channel feed these groups, and
  two register branches mirror the partition branches.
* The builder sees only the group nets and the nets behind the gates, with a
  sink cluster diameter of 30 um, so no tree leaves its channel and no long
  net ends on a register or a gate.
* Before the alignment with the partitions, each group is raised to the
  latest group's mean by BUFx4 buffers ahead of its own buffer. The buffer's
  step is measured on every round. A first version raised the latest group
  as well and ended 180 ps later than it started.
* Clock buffers are kept 1 um clear of the M7 strap pairs.
* The column of trunk and branch buffers now lies 12 um inside the
  partitions' east edge. With the column 36 um east of the clock pin, the
  router still took the hops between channels into the east strip on M5,
  40 to 100 um out of their way. From the new column the strip is a few um
  away, and the tree is estimated with M5's resistance.

``flow/cluster/global_route.tcl`` levels the tree once more on the global
routes (``level_clock_tree`` in ``flow/cluster/common.tcl``). Each partition
pin plus the partition's own latency, and each register group, is brought to
the latest of them with BUFx4 buffers behind the leaf or group buffer, so
that only short nets are routed again. These buffers leave their nets marked
as changed, which a global-route estimate does not clear, and the next repair
then stopped with EST-0104. A placement estimate ahead of the global-route
estimate clears them.

``constraints/cluster_flow.sdc`` gives ``scan_en`` and ``scan_mode`` a setup
multicycle of 10 core periods to ``core_clk``. The tester changes both only
while the clocks run at the 10 ns shift period of ``cluster_shift.sdc``, and
10 core periods (9.8 ns) lie within it. The sign-off constraints are
unchanged.

Trials
------

Each trial was timed at the tree stage and on a global route without repair,
with the tree stage's own estimate in the first column.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, tree stage
     - Registers, global route
     - Partition pins, global route
   * - :doc:`cluster-grt-1`
     - 278.1 ps
     - 407.4 ps
     - 58.7 ps
   * - groups per channel, column 36 um east of the pin, M7 estimate
     - 23.2 ps
     - 146.3 ps
     - 59.6 ps
   * - and buffers clear of the straps
     - 68.6 ps
     - 98.3 ps
     - 43.8 ps
   * - and clock layers M6 to M7 at global route
     - 68.6 ps
     - 133.3 ps
     - 65.5 ps
   * - column 12 um inside the east edge, M5 estimate
     - 35.7 ps
     - 52.5 ps
     - 78.0 ps

In the last trial only 5 of 702 clock nets grew by more than 10 ps between
the estimate and the global route, the worst by 22.9 ps
(``clknet_trunk_mid_7``, 173.8 um). The partition pins still spread on the
routes, which the levelling on the routes takes up.

Results
-------

The new hand-off views of the partition (157.95 x 105.30 um) arrived during
the run, and the stages were run again on them from the floorplan in
``build/h_clu7/cluster8``. The die grew to 174.37 x 966.33 um with channels
of 11.34 um, and the bump sources written by the grid stage equal those of
``signoff/pcv_cluster.toml``, so its ``[power]`` table stands.

::

    floorplan: partition 157.95 x 105.30 um, channel 11.34 um, core 170.05 x 962.01 um, die 174.37 x 966.33 um
    register groups: 28 groups, means 691.9 to 1182.1 ps at SS before levelling
    register groups: 317 delay buffers of 24.4 ps, means 1174.9 to 1209.4 ps at SS
    Total          6690168       1077268           16.10%             0 /  0 /  0
    clock levelling: 36 points, 1146.7 to 1244.8 ps at SS
    clock levelling: 121 delay buffers of 25.1 ps, 1288.5 to 1313.2 ps at SS

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at SS
     - Setup at FF
     - Hold WNS / TNS at FF
   * - placement
     - -180.8 / -408.0 ps
     - +12.2 ps
     - +263.8 ps
     - -20.2 / -53,392.1 ps
   * - clock tree, after repair
     - -6.3 / -30.1 ps
     - +0.4 ps
     - +221.5 ps
     - -35.6 / -247.6 ps
   * - global route, before levelling
     - -78.3 / -340.2 ps
     - -29.7 ps
     - +181.6 ps
     - -50.2 / -5,568.1 ps
   * - global route, before repair
     - -76.7 / -514.1 ps
     - -24.4 ps
     - +191.2 ps
     - -45.4 / -1,544.1 ps
   * - global route, after repair
     - -17.7 / -27.1 ps
     - +6.0 ps
     - +195.4 ps
     - -45.4 / -298.5 ps

.. list-table::
   :header-rows: 1

   * - Clock at SS (FF)
     - Tree stage
     - Global route, before levelling
     - Global route, after levelling
   * - top core_clk registers, spread
     - 38.6 (59.2) ps
     - 85.3 (67.2) ps
     - 32.6 (69.5) ps
   * - top core_clk registers, mean
     - 1,187.5 (765.8) ps
     - 1,204.5 (773.0) ps
     - 1,299.7 (829.4) ps
   * - partition clock pins, spread
     - 12.0 (17.6) ps
     - 98.1 (90.0) ps
     - 22.7 (37.6) ps
   * - partition clock pins
     - 911.6 to 923.6 ps
     - 878.9 to 977.0 ps
     - 1,021.0 to 1,043.7 ps
   * - fabric_clk registers, spread
     - 43.8 (33.5) ps
     - 41.0 (31.3) ps
     - 41.0 (31.3) ps

At FF the top registers lie from 40.1 ps before to 29.4 ps after their mean,
inside the 49 ps (5% of the period) that sign-off allows registers on port
paths. The partitions' own registers, that is the pins plus 263 ps at SS,
lie within 19 ps of the top registers' mean at SS and within 38 ps at FF.

After the tree the cluster held 26,101 cells with 100 tree buffers, 1,021
hold buffers and 339 buffers of the trunk and the levelling. Global route
ended with 26,774 cells and 1,346 hold buffers. Its first route had no
overflow, and neither incremental route after repair left a congestion
report, which the router writes only when overflow remains. The stage took
454 s.

The same flow on the old views (``build/h_clu7/cluster``) ended global route
at -5.0 ps of setup at SS and -25.6 ps of hold at FF, with the registers
within 42.4 ps (57.1 ps at FF) and the pins within 22.6 ps (33.4 ps).

Open
----

* What is left at global route is the ingress ``in_valid`` of each
  partition. Its pin has a setup time of 151 ps and a hold time of 105 ps in
  the partition's view, and with both clocks near 1.3 ns at SS the 5%
  derates take about 115 ps of its window. Setup misses by 17.7 ps at SS
  and hold by 45.4 ps at FF, and repair can no longer move one without the
  other.
* The clock latency rose from 796 ps (:doc:`cluster-grt-1`) to 1,300 ps at
  SS, because every group is raised to the latest. The latest groups are the
  branches behind clock gates whose registers the placer spread over two
  channels (the counter bank of partition 6, the counter read and cfg stage
  6). Keeping each gate's registers in one channel would let the tree end
  about 250 ps earlier and give the port paths back most of that margin.
* The levelling uses the slow corner. The delay buffers make up wire delay
  with cell delay, which scales differently, so the spread at FF stays
  near twice that at SS.
