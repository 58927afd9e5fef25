Partition with declared ends, hold repair with delay cells
==========================================================

The global route of :doc:`partition-grt-3` did not settle after hold repair.
This run found which paths the hold buffers served, changed the repair, and
took the same RTL (6e1beb1) from placement through global route.

Diagnosis
---------

The tree stage was run again on the placement of :doc:`partition-place-3`
and stopped ahead of repair. At FF, under the flow's constraints, 3,796
endpoints lay below the hold margin of 10 ps:

.. list-table::
   :header-rows: 1

   * - Start and end
     - Endpoints
     - Worst slack
     - Mean slack
   * - register to D
     - 2,321
     - -14.2 ps
     - +3.9 ps
   * - register to scan input
     - 422
     - -16.5 ps
     - +6.4 ps
   * - input port to D
     - 706
     - -30.9 ps
     - -26.4 ps
   * - input port to scan input
     - 10
     - -34.2 ps
     - -6.5 ps
   * - register or port to memory
     - 337
     - -60.5 ps
     - -34.5 ps

Most register paths already met hold, and repair put a buffer on each to
reach the margin. The ingress pins, whose minimum input delay is 0, needed
about 30 ps each. The platform bars the HB delay cells with every other
``xp67`` cell, so repair used BUFx2 and INVx1 pairs of about 10 ps, three
or more per pin. A count of the hold buffers of :doc:`partition-place-3` by
their first driver gave 1,530 on ``in_data`` alone, and 3,776 of the
buffers at the top of the hierarchy stood within 20 um of the west edge.

Fix
---

Hold repair now frees the HB delay cells for its own step and bars them
again afterwards (``repair_hold`` in ``flow/scripts/common.tcl``), and the
hold margin fell from 10 to 6 ps, which still covers the 4 to 6 ps by which
flat timing reads a block's hold worse than the block alone.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers
     - Near the west edge
     - Setup WNS at SS
   * - :doc:`partition-place-3`, margin 10 ps, buffers only
     - 7,471
     - 3,776
     - +26.6 ps
   * - delay cells, margin 10 ps (trial)
     - 4,025
     - 1,426
     - +7.2 ps (table ``we_in``)
   * - delay cells, margin 5 ps (trial)
     - 2,506
     - 1,206
     - +7.4 ps (table ``we_in``)
   * - delay cells, margin 6 ps (this run)
     - 2,777
     -
     - +7.2 ps (table ``we_in``)

Each ``in_data`` bit now takes one delay cell. The setup figure after the
tree is that of the table's write enable from ``core_rst_n``, where the
flow's memory setup and hold times (83 ps each, the slow factor at both
corners) leave a narrow window. The register paths kept +38.6 ps.

Global route
------------

::

    Total          1830257        579398           31.66%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:42

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS at SS
     - -78.1 ps
     - +40.1 ps
   * - setup TNS
     - -5,392.7 ps
     - 0
   * - hold worst slack, flow constraints
     - -57.7 ps
     - -31.2 ps (table address at FF)
   * - overflow
     - 0
     - 0 after the incremental route
   * - stage time, 8 threads
     -
     - 7 minutes

The incremental route after repair now ends without overflow, where it had
not ended in 45 minutes. Clock latency at the registers was 284.8 ps on
average at SS, with a spread of 87.1 ps on the global routes (57.7 ps with
placement estimates).

The hold that is left is the table's address from ``core_rst_n`` at FF
under the flow's 83 ps memory hold time::

   1.2  153.4 v core_rst_n (in)
  15.9  169.3 v input426/Y (BUFx4f_ASAP7_75t_SL)
  32.8  202.1 ^ u_table/_534_/Y (INVx1_ASAP7_75t_SL)
  17.3  219.4 ^ u_table/_561_/Y (OR4x1_ASAP7_75t_R)
   3.9  223.3 v u_table/_562_/Y (OAI21x1_ASAP7_75t_SL)
  20.7  244.0 v u_table/_566_/Y (OR3x2_ASAP7_75t_SL)
   1.5  245.5 v u_table/u_ram/addr_in[4] (fakeram_256x128)
  83.0  276.7   library hold time
 -31.2   slack (VIOLATED)

Sign-off takes 55 ps at FF, which would leave about -3 ps on this path.
That is an estimate, as are all memory paths. The congestion map below is
of the first route.

.. image:: partition-grt-4.png
