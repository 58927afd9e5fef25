Partition with declared ends, placement and clock tree
======================================================

The RTL of commit 6e1beb1, which cuts range A at the declared ends of the
length fields, was synthesized, placed with scan and given its clock tree,
with the stage scripts of 24ec8e3, clock wires on M5 and M6 and the memory
derates of 016944d. The global route of this run is in
:doc:`partition-grt-3`.

.. image:: partition-place-3.png

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-place-2
     - this run
   * - synthesized cells
     - 40,713
     - 41,720
   * - flip-flops
     - 7,960
     - 7,775
   * - placed cells
     - 44,724
     - 45,906
   * - die
     - 157.14 x 104.76 um
     - 157.95 x 105.30 um
   * - utilization
     - 51.8%
     - 51.7%
   * - setup WNS at SS, placement
     - +21.4 ps (``scan_en``)
     - +43.0 ps
   * - hold worst slack, placement
     - +12.0 ps
     - +11.9 ps
   * - SLVT share
     - 19.1%
     - 16.3%
   * - scan chains
     - 20 of 398
     - 20 of 388 to 389

The flow's constraints no longer give ``scan_en`` a budget, so the
placement slack is that of register paths. After the clock tree and its
repair the partition held 51,990 cells, with 834 clock buffers and 7,471 hold
buffers. Setup met with 26.6 ps to spare. The registers' clock arrivals
spread over 57.7 ps at SS, and one leaf of port registers was moved up the
tree.

Hold missed by up to 32.5 ps at eight address pins of the table memory, at
FF::

    38.1  190.4 v r0_state[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    21.6  212.0 ^ _06054_/Y (INVx1_ASAP7_75t_R)
    13.9  225.9 ^ u_table/_579_/Y (OA211x2_ASAP7_75t_SL)
    14.4  240.3 ^ u_table/_580_/Y (OR3x2_ASAP7_75t_SL)
    83.0  274.6   library hold time
           -32.5   slack (VIOLATED)

The flow takes the memories' 50 ps hold time as 83 ps at every corner, the
slow corner's factor, since it loads SS and FF together. Repair would need
more delay there than the SS setup of the same pins allows. Sign-off takes
55 ps at FF (``constraints/partition_corners.sdc``), so these pins are
expected to meet there. That is an estimate, as are all memory paths.
