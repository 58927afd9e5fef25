Cluster revision B on cluster-route-10
======================================

Revision B of the cluster was built again with ``make cluster-b
CLUSTER_BUILD=build/pcv_cluster_b/a_stamps`` (4 threads) from the final
database of :doc:`cluster-route-10` and the revision B partition views of
248f34a, at 0de59ea, with the rounds of :doc:`cluster-b-eco-route-1` and the
bus pin fix of 9349be9. The whole build took about 15 minutes.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
     - Wall time
   * - ``1_setup``
     - threshold swaps and sizing at 943 ps
     - 13 of 25,682 cells touched since revision A (limit 1,284); SLVT 11.6%
       of the top's cells; setup +24.8 ps at SS, hold +6.0 ps at FF, in the
       flow
     - 281 s
   * - ``2_hold``
     - none
     - no cell changed, wires kept
     -
   * - ``3_path_hold``
     - none
     - no cell changed, wires kept
     -

The final database and the GDS were written. Its sign-off, ``signoff run -j5
signoff/pcv_cluster_b.toml --record``, had passed every check that had
reported, through ``coverage`` after 1,102 s, when the machine stopped; it
gave no verdict and recorded nothing. The equivalence runs of the rounds
(``make cluster-b-equiv``), flat timing and the own checks were not run
before the stop, and the database was lost with the machine. Revision B
was built again by :doc:`signoff-all-1`.
