Partition with declared ends, global route
==========================================

The clock tree of :doc:`partition-place-3` was taken to global route three
times. None reached detailed routing in this session.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock wires
     - After the repair round
     - Outcome
   * - 1
     - M4 to M6
     - incremental global route
     - stopped by hand after 45 minutes in the incremental maze route
   * - 2
     - M5 and M6
     - fresh global route
     - GRT-0116, congestion left after the repair round
   * - 3
     - M5 and M6
     - fresh global route that may leave overflow for the second round
     - stopped by hand after 30 minutes in the maze route

Each first route was clean and quick, for example in attempt 3::

    Total          1830257        602271           32.91%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:48

and timing on it read -62.3 ps of setup (slew on long nets, which the
repair then clears) and -46.0 ps of hold, against -74.1 ps with clock wires
on M4 as well. The repair round put in 1,102 hold buffers, and the worst hold
endpoints before and after it were scan inputs (``bank_in[1297]`` and
``bank_in[1404]``). Legalisation then grew the wire length by 11%. The router could not settle the result in reasonable time. On the
RTL of b4c4c63 the same stage had taken 11 minutes (:doc:`partition-route-2`).

The scan chains are stitched at placement, before the tree exists. They
follow the bank clock gates, but within a gate consecutive flip-flops can
hang on different leaves, and the shift paths meet the spread of the clock
arrivals (57.7 ps at SS after the tree) with next to no wire or logic. The
tree stage had added 7,471 hold buffers, most likely for this reason,
although how they divide between shift and functional paths was not
counted. The next attempts are to count that, to order each chain by clock
leaf once the tree is built, and to read the congestion map after the repair
round before any setting changes. The global route stage keeps its
incremental form, which served on the earlier RTL.
