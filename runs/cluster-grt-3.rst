Cluster clock crossings in the pin's column, trial on interim partition views
============================================================================

:doc:`cluster-route-2` left partition 7's clock pin 50.4 ps after the top
registers' mean at FF on the final layout, while the tree stage had put all
eight pins within 15.3 ps of each other. This trial found where the pin
drifts and tried one change of the tree. It ran on interim partition views,
written from the partition's routed database before its ECO rounds (the
scripts' own ``abstract.tcl`` and ``timing_view.tcl`` on ``5_2_route.odb``),
because the final views were not built yet. Its slack figures are therefore
not those of the final views: the interim views give ``in_valid`` a setup
time of 173.7 ps at SS and a hold time of 71.4 ps at FF, the final ones
71.2 ps and 57.2 ps (:doc:`partition-eco-2`).

The stages ran as::

    make cluster-route CLUSTER_BUILD=build/cx PARTITION_VIEWS=build/pviews CLUSTER_THREADS=6

with the scripts of c630b0f, first without the change to
``flow/cluster/cts.tcl`` and then with it. Both passes were stopped before
detailed routing ended, so no routed database, GDS or sign-off exists for
this trial.

Where the pin drifts
--------------------

On the tree stage's estimate, which takes every clock wire on M5, partition
7's pin lay 11.7 ps before the registers' mean at SS and 7.5 ps after it at
FF. The global routes put it 47.2 ps after the mean at SS and 57.6 ps after it
at FF. The layers of the global route guides of the mid nets, each from a
mid buffer in the trunk's column to the leaf above its partition's pin, show
why (um of guide per layer, summed over the guide boxes)::

    clknet_trunk_mid_0   (152,229) -> (89,112)  M6 66   M7 115
    clknet_trunk_mid_2   (147,228) -> (89,344)  M5 129  M6 101
    clknet_trunk_mid_3   (145,344) -> (89,459)  M6 81   M7 116
    clknet_trunk_mid_4   (152,689) -> (89,574)  M5 118  M6 97
    clknet_trunk_mid_6   (147,690) -> (88,805)  M5 15   M6 109  M7 108
    clknet_trunk_mid_7   (145,805) -> (89,921)  M5 127  M6 109

Some crossings took M7 over the partition, straight up from the trunk's
column. Others, among them partition 7's, went east to the strip beside the
partitions, up on M5 and back west on M6, about 60 um longer and on the
thinner layer. That path is wire-heavy, so levelling at SS with delay
buffers left it late at FF: after levelling, partition 7 lay 8.9 ps before
the mean at SS and 27.0 ps after it at FF, which costs its ingress pins both
setup and hold. A scratch global route of the same tree with the clock
layers set to M5 and M6 made it worse (partition 7 at +81.1 ps at SS, pins
over 100.8 ps at FF).

The change
----------

A mid buffer in another channel than its leaf now stands in the leaf's
column, 3 um a channel of offset to the side, so that its net crosses the
partition straight up or down. On the same placement every crossing then
took M7::

    clknet_trunk_mid_0   (85,228)  -> (89,112)  M6 32   M7 116
    clknet_trunk_mid_2   (91,228)  -> (89,344)  M6 11   M7 108
    clknet_trunk_mid_3   (94,344)  -> (89,459)  M6 19   M7 107
    clknet_trunk_mid_4   (85,690)  -> (89,574)  M6 9    M7 111
    clknet_trunk_mid_6   (91,690)  -> (88,805)  M6 6    M7 111
    clknet_trunk_mid_7   (94,805)  -> (89,921)  M6 9    M7 107

.. list-table:: Partition clock pins on the global routes
   :header-rows: 1

   * - 
     - Trunk's column
     - Leaf's column
   * - pins at SS before levelling
     - 723.5 to 790.7 ps (67.2 ps)
     - 645.0 to 694.7 ps (49.7 ps)
   * - pins at FF before levelling
     - 482.2 to 547.3 ps (65.1 ps)
     - 424.2 to 440.6 ps (16.4 ps)
   * - partition 7 after levelling, SS / FF, from the registers' mean
     - -8.9 / +27.0 ps
     - -9.6 / +13.1 ps
   * - latest partition after levelling at FF
     - +27.0 ps (partition 7)
     - +21.3 ps (partition 3)

At SS the two partitions whose branches stay in one channel (1 and 5) are
now the late ones before levelling, since the tree stage's M5 estimate
gave the M7 crossings too much delay and put delay buffers on them. The
levelling on the global routes takes that up.

With the leaf's column, global route after repair read -44.0 ps of setup at
SS, on ``in_valid`` of partition 1 with the interim views' 173.7 ps setup
time, and met hold at both corners with 2,783 hold buffers.

Next
----

The cluster is built again from the floorplan on the final partition views
(:doc:`cluster-route-3`), with this change, constraints read after the
parasitics in every stage and a hold band of 8 ps.
