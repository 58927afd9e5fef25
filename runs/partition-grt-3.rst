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
counted. A fourth session stopped after the repair round, saved the database and
routed it fresh with only five congestion iterations, to see where the
router struggles. It ended in 27 seconds with 405 overflowed edges (at most
7 horizontal and 8 vertical on one edge), on every layer from M2 to M6::

    M2              351023        153046           43.60%             3 /  0 / 80
    M6              269642         71583           26.55%             1 /  1 / 105
    Total          1830291        648155           35.41%             7 /  8 / 405

The map below is taken from that route. The overflow lies in the ingress
strip along the west edge, between the pins and the table memory, over the
whole height of the die. Its edges carry the ``in_data`` nets, the R0
registers and the nets of the new hold buffers (``net11079`` and up). The
strip was already the most crowded part of the partition, and the hold
buffers of the scan inputs and of the input ports land there.

.. image:: partition-grt-3.png

The next attempts are to count which paths the hold buffers serve, to order
each chain by clock leaf once the tree is built, and to give the ingress
strip room (a wider gap to the table memory, or a partial placement
blockage) before any router setting changes. The global route stage keeps
its incremental form, which served on the earlier RTL.
