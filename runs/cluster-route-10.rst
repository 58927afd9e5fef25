Cluster with the held flags placed by their channels
=====================================================

Revision A of the cluster built again from its placement at 9349be9, on the
partition views of 248f34a, with ``make cluster-gds CLUSTER_THREADS=14``.
Placement fixes each ``cfg_held`` flag register in the channel that splits
its way to ``STATUS.busy`` into two stages of equal margin (c41b480), and
every ECO stage routes its nets in sessions of its own. Two faults of that
routing stopped the run, and each was fixed and the make run resumed from
the stage that had stopped, with the stamps of the finished stages
refreshed by hand: at 9ac2196 the first hold round, and at 0de59ea the slew
stage.

.. image:: cluster-route-10.png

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
     - +123.1 (cluster-route-9: -31.6)
     - -6.9 / -21.4
     - 23,832
     - 277 s
   * - ``4_cts``, after repair
     - +7.8 (+16.3)
     - -22.3 / -63.2 (-37.6 / -151.8)
     - 25,130, 537 hold buffers
     - 171 s
   * - ``5_1_grt``, after repair
     - +29.9 (-11.8)
     - -10.5 / -20.7 (-11.0 / -12.6)
     - 25,510, 633 hold buffers (27,962, 1,002)
     - 390 s (1,997 s)
   * - ``5_2_route``
     - 
     - 
     - 0 violations, 0 unrouted
     - 2,056 s
   * - ``5_3_level``
     - +37.7 to +44.4
     - -25.2 / -231.7 to -20.5 / -163.7
     - 54 cells, 80 nets
     - 413 s
   * - ``5_4_hold``
     - +5.3
     - -2.7 / -2.7
     - 114 cells, 233 nets
     - 666 s
   * - ``5_5_hold``
     - +5.3
     - -2.7 / -2.7
     - 2 cells, 4 nets
     - 155 s
   * - ``5_6_slew``
     - +5.3
     - -2.7 / -2.7
     - none
     - 102 s
   * - ``5_7_hold``
     - +15.4
     - +6.0 / 0
     - 9 cells, 18 nets
     - 169 s
   * - ``final``
     - +15.4
     - +6.0 / 0
     - 25,682
     - 185 s

Figures are the flow's own, on the flow constraints and the stage's
extraction. At placement the worst core paths were the scan inputs into
the counters, and the held flags no longer showed among the first twenty.
Global route ran with no overflow on any layer, and detailed route ended
with no violation after its stubborn-tile iterations, so neither reroute
was needed. The ECO stages took 28 minutes together. In cluster-route-6 the slew and
path hold stages alone took 2,495 and 2,502 s for 5 and 50 nets routed
again, and cluster-route-7's first hold round took 1,895 s. Clock-pin slew
at TT after the slew stage was 33.2 ps at the registers and 29.0 ps at
the other clock pins, clock gates included.

Faults of the ECO routing
-------------------------

The first hold round stopped after four routing sessions on one short on
M2 in the north strip:

.. code-block:: text

   violation type: Short
   	srcs: net:counts\[403\] net:u_counters/_00404_
   	bbox = (75.5590, 927.8280) - (75.6230, 927.8460) on Layer M2

The report names ``counts\[403\]`` with the brackets escaped as the
database does, and the lookup dropped the escapes first, so only the other
net was routed again each time. With both names looked up as written
(9ac2196), the round routed 233 nets in 3 sessions.

The slew stage sized no cell, so no net lost its wires, and the routing
session failed on an empty guide file (GRT-0253). Since 0de59ea a stage
with nothing to route starts no session.

Sign-off
--------

``signoff run -j9 signoff/pcv_cluster.toml --record`` was started on this
database at 0de59ea, beside the sign-off of revision B built from it
(:doc:`cluster-b-eco-4`). Every check that had reported when the machine
stopped had passed, through ``sdc`` after 1,606 s; the run was cut off
before the layout checks (``drc`` and the rest) and gave no verdict. No
figure of it was recorded in ``runs/signoff.csv``. Flat timing and the own
checks were not run on this database. The database itself was lost with the
machine, and revision A was built again from the committed files by
:doc:`signoff-all-1`.
