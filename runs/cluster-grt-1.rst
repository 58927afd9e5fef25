Cluster, first placement, clock tree and global route
=====================================================

The cluster's netlist (partitions as black boxes) was placed around eight
copies of the partition's hand-off views from :doc:`partition-route-1`
(157.14 x 104.76 um, RTL of b4c4c63), since no views of the frozen RTL were
written yet. Its pins are the same, and every size in the cluster's scripts
comes from the LEF. The stages are ``make cluster-floorplan`` to
``make cluster-grt`` (``flow/cluster/rules.mk``), at 4 threads.

.. image:: cluster-grt-1.png

The picture is the congestion map of the global route, whose repair was
stopped.

Floorplan and grid
------------------

::

    floorplan: partition 157.14 x 104.76 um, channel 11.88 um, core 169.24 x 961.47 um, die 173.56 x 965.79 um

A partition's origin lies on the site grid and on the M4 and M5 tracks, a
pitch of 2.16 um, which gives channels of 11.88 um. With the plan's 20 um
north strip the counters and the counter read spilled into the channel below
it and global route overflowed by 17,617; with 40 um it routed without
overflow, so the strip is 40 um. The global router takes M7 over a block as
blocked when the block obstructs M6, so the cluster names M8 as its top
layer with no capacity. Bumps are 16 um pads on M9, VDD and VSS alternating
on a 25 um grid, 133 of each, given to sign-off as power sources.

Timing
------

The first placement missed by 668 ps at SS, on paths that the constraints
timed wrongly: ``scan_en`` and ``scan_mode`` with a budget of half the
period, the partitions' pass-through scan ports timed at the functional
period over 800 um, ``core_rst_n`` counted from the mean clock arrival, and
the counter read crossing bounded by one core period. The constraints were
corrected (see the reasons in ``constraints/cluster_*.sdc``) and the run was
made again:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - placement
     - -106.1 / -1,956.6 ps
     - +12.7 ps
     - +86.6 ps
     - -8.0 ps
   * - clock tree, after repair
     - -136.5 / -332.2 ps
     - +8.9 ps
     - +83.6 ps
     - +6.0 ps
   * - global route, before repair
     - -392.3 / -78,097.4 ps
     - -175.1 ps
     - -117.7 ps
     - -283.7 ps

After the tree the cluster held 24,714 cells: 4,759 input and 4,470 output
port buffers, 84 clock buffers and 761 hold buffers. The ten top chains hold
216 to 282 flip-flops. The eight partition clock pins arrived within 16.0 ps
at SS (530.7 to 546.7 ps) and 19.2 ps at FF; the top's core_clk registers
spread over 278.1 ps. Global route had no overflow (14.1% usage). Its hold
repair had found 4,644 endpoints and logged no iteration after 15 minutes,
and was stopped.

Open
----

* ``scan_en`` to partitions 0 to 2 misses setup by up to 248 ps at global
  route: the net runs about 900 um from the north edge and neither level
  gives it a budget.
* Hold fell from +6 ps after the tree to -284 ps at global route, over
  4,644 endpoints. The cause is not known yet; the clock estimate of the
  tree stage against the routed clock wires is the first suspect, as in the
  partition.
* The top's register tree spreads over 278 ps.
* Detailed route, fill, GDS, views and sign-off of the cluster have not run.
