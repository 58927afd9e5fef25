Partition, first route and sign-off run
=======================================

The partition of commit b4c4c63 was taken from placement through the clock
tree, global and detailed routing, fill, GDS and the hand-off views, with the
stage scripts as they stood after b4c4c63 (the uncommitted state that the
next commit lands) and the power grid at the pitch of b4c4c63. ``signoff
run`` then ran every check on the result. Detailed routing took 61 minutes
on four threads (16.6 GB at its peak) and ended clean.

.. image:: partition-route-1.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, fill aside
     - 52,624 (4 macros, 2,740 taps)
   * - utilization
     - 57.7% of the core
   * - router violations, antenna violations
     - 0, 0
   * - DRC markers judged, LVS
     - 0 (deck on 36 of 176 windows), pass
   * - setup WNS / TNS at SS, func
     - -52.3 ps / -323.9 ps, 8 endpoints
   * - hold worst slack, func
     - +1.7 ps at SS, +0.3 ps at FF
   * - max slew misses at SS
     - 153 pins, worst 636 ps against 320
   * - port register skew at SS
     - 53.5 ps against 49
   * - clock latency, skew at SS
     - 278 ps, 86 ps
   * - static IR drop
     - 0.68% VDD, 0.65% VSS, against 0.5%
   * - power at SS, workload run
     - 60.3 mW (27.3 mW in the memories, an estimate)

Every other check passed, and the pending rows for the checks that the
routed database settles were reported as no longer needed.

The setup misses all start at ``len_lo_r2`` of lane 0. That register is an
SDFHx1 driving 32.6 fF, so its output slews at 420 ps, which the global-route
estimate had not shown::

     4   32.6123    0.4195    0.2194    0.5183 ^ g_lane[0].u_lane/len_lo_r2[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    12   36.1814    0.2849    0.2439    0.7623 v g_lane[0].u_lane/_07210_/Y (INVx3_ASAP7_75t_R)
                                        -0.0523   slack (VIOLATED)

The slew misses are of the same kind, on long nets whose extracted load is
above the estimate. Repair at global route cannot see them, so an ECO stage
(``flow/scripts/eco.tcl``) now repairs slew, setup and hold on the extracted
parasitics of the routed database, with the unchanged cells locked, and
routes again only the nets of new, moved and resized cells. On this
database its repair left 3 setup endpoints, all on the flow's ``scan_en``
tree, after 10 resized cells and 7 buffers.

The port skew comes from one late leaf of the ingress bank
(``bank_in[554]`` at 328.7 ps against the mean of 278). The clock tree
stage now moves any leaf buffer that clocks a port register more than 30 ps
after the mean one level up the tree, as it already did for the memories.

The IR drop lies at the context memory of lane 1. The M5 straps now run at
2.7 um in place of 5.4, and the straps over the memories at 1.35 um in place
of 2.7.
