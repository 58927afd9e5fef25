Cluster revision B, setup and hold rounds on revision A's routed database
=========================================================================

``make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps`` (4 threads)
ran twice this session, each time from revision A's final database and
extraction, with the partition's revision B views and the constraints at
943 ps (``eco/cluster_flow.patch``).

On cluster-route-5's final database
-----------------------------------

The setup round (``1_setup``, scripts of 318eb68) started at
-21.8 ps of setup at SS and ended, extracted, at +20.5 ps at SS, with
-18.6 ps of hold at FF on 9 endpoints (the top's first scan flops among
them). The hold round was stopped by hand when revision A's final database
changed, since revision B starts from it. This run led to the path hold
stage after revision B's hold round (a497e03).

On cluster-route-6's final database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - revision A at 943 ps
     - -21.8 / -117.8 ps, 7 endpoints
     - +5.9 / 0 ps
     - 27,423 cells of revision A, so at most 1,371 may be touched
   * - setup round (``1_setup``)
     - +19.3 / 0 ps
     - -4.6 / -5.6 ps, 2 endpoints
     - 15 threshold swaps, 1 hold buffer, 21 cells touched, 9 nets routed
       again, 0 violations; 3,024 of 27,424 cells SLVT (11.0%); 4,878 s
   * - hold round (``2_hold``)
     - +17.2 / 0 ps
     - +5.7 / 0 ps
     - 2 hold buffers, 23 cells touched in all, 4 nets routed again,
       0 violations; 2,448 s
   * - path hold round (``3_path_hold``)
     - 
     - 
     - stopped: 2 unrouted nets (FLW-1802)

The path hold round found 2 endpoints under its 6 ps target at FF
(``u_counters/g_part[5].g_counter[3].count_q[0]/SI`` at +5.7 ps and
``u_counters/g_part[1].g_counter[1].count_q[4]/SI`` at +5.9 ps). Their hold
buffers were SLVT already, none could grow within the 15 ps setup floor, and
a trial HB1 at each endpoint left less than the floor, so each trial buffer
was taken out again. Both endpoints' nets then had no wires, and the round
routes only the nets of cells that it changed, so it stopped with 2 unrouted
nets. Keeping whichever of the buffer's two nets still had wires did not
help (a trial run of that change ended the same way, and the change was
dropped): the endpoint's net loses its wires once the buffer goes in. The
fault is open; revision A's run never took a buffer out.

No revision B final database, GDS or sign-off exists from this run.
