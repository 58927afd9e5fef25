Partition ECO on the routed database, signed off
================================================

The frozen RTL (6e1beb1) was rebuilt from synthesis with the scripts of
this commit. Placement, the clock tree and global route gave exactly the
figures of :doc:`partition-route-4`, and detailed route again ended with no
violation. The ECO stage then moved clock sinks on the routed tree and
repaired on the extracted parasitics, and a second ECO round repaired hold
on the first round's own extraction. ``signoff run`` on the final layout
ended in SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``.

.. image:: partition-eco-1.png

Port skew
---------

:doc:`partition-route-4` missed the port skew (55.8 ps against 49 at SS).
The ingress bank's clock gate (``g_bank[0].u_gate/u_icg``) stands west of
the table memory, and its clock comes from a delay buffer east of it. The
tree stage estimated that net at 37 um, while the router took it round the
memory's north end for about 125 um on M5 and M6, so the gate's stage grew
from 33.3 to 80.8 ps. Leaf nets whose sinks are registers were routed on M2
and M3, because the global router gives the clock layers only to nets that
drive buffers. One register, ``r1_offset[31]``, was left by placement on a
leaf 16 um across the ingress strip, and saw 174 ps of clock slew.

The ECO stage now finds every register on a path from or to a port, through
any logic, and compares its clock arrival at SS on the route stage's SPEF
with the mean of all registers. A clock gate with more than half of its port
registers over 30 ps late is moved one buffer up its tree, and otherwise the
leaves of the late registers are. A register whose clock slew exceeds 60 ps
moves to the nearest leaf under the same gate. The rewired clock nets are
routed again with the rest of the ECO.

::

    eco: clkbuf_leaf_44_bank_clk\[2\] raised to clknet_1_0_0_bank_clk\[2\]
    eco: g_bank\[0\].u_gate/u_icg raised to delaynet_2_core_clk
    eco: clkbuf_leaf_79_core_clk_regs raised to clknet_1_0_0_core_clk_regs
    eco: clkbuf_leaf_80_core_clk_regs raised to clknet_1_0_0_core_clk_regs
    eco: clkbuf_leaf_78_core_clk_regs raised to clknet_1_0_0_core_clk_regs
    eco: r1_offset\[31\]$_DFF_P_ moved to clknet_leaf_48_bank_clk\[1\], 22.1 um away
    eco: 318 new or resized cells
    eco: 642 nets routed again
    eco: no access to u_flags/next_index\[160\]$_SDFFCE_PP1P_/SE, net5207 routed again

An earlier version of the step, which counted only registers within four
buffers of a port, raised the bank gate alone. Sign-off then still found 11
registers of ``history_valid`` over the limit (60.7 ps at SS), on the
leaves 78 to 80 of the register tree, which the present search finds.

Hold after the clock moves
--------------------------

The first round's hold repair ran on the route stage's parasitics, on which
the moved clock pins still had their old wires. The raised register leaves
clock the table's write data registers (``u_table/hold_data``) about 50 ps
before the table memory, and sign-off found 10 endpoints at the memory's
``wd_in`` short of hold at FF (-6.8 ps). A second round
(``flow/partition/eco_hold.tcl``, stage ``5_4_hold``) runs the same ECO
script on the first round's extraction, moves no clock pin, and repairs hold
with a margin of 8 ps::

    [INFO RSZ-0046] Found 372 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 372 hold buffers.
    eco: no access to bank_in\[2899\]$_DFF_P_/SE, net5164 routed again
    router violations: 0

Both rounds met the router's DRT-1231 on a pin next to a new cell, and each
routed that net again and ran the router once more. Each round took about
41 minutes on 8 threads, most of it in that second detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - detailed route
     - +24.4 ps
     - +0.6 ps
     - 0 violations; 2,133 s
   * - ECO, clock moves and repair
     - +7.4 ps
     - -4.7 ps
     - 318 new or resized cells, 0 violations; 2,450 s
   * - ECO, hold round
     - +12.1 ps
     - +5.6 ps
     - 372 hold buffers, 0 violations; 2,578 s
   * - final
     - +12.1 ps
     - +5.6 ps
     - 49,528 cells; port registers -23.1 to +24.0 ps from the mean at SS

Figures up to the final stage are the flow's, with its constraints.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - After the first round
     - After the hold round
   * - slack, setup at SS
     - +2.3 ps
     - +7.0 ps (``u_table/u_ram/rd_out[94]`` to lane 2)
   * - slack, hold at FF
     - -6.8 ps, 10 endpoints at ``u_table/u_ram/wd_in``
     - +5.6 ps
   * - clocks, port skew at SS, TT, FF
     - 44.1, 32.6, 26.8 ps against 49
     - 44.4, 32.9, 27.1 ps
   * - clocks, slew at TT
     - 53.8 ps against 60
     - 55.2 ps
   * - electrical
     - pass
     - pass
   * - ir
     - 0.355% VDD, 0.315% VSS
     - 0.355% VDD, 0.315% VSS (memory power an estimate)
   * - power at SS, workload run
     - 58.08 mW
     - 58.14 mW, 27.31 mW of it in the memories (estimate)
   * - routing, drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants and the rest
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS

Sign-off counts a utilization of 56.6% on the final layout, and 7,841 of
the 49,528 cells of its netlist (15.8%) are SLVT. Timing of the memories
rests on typical views scaled by corner, so every slack at a memory pin is
an estimate.

Open
----

* Raising the three register leaves loaded their parent buffer
  (``clkbuf_1_0_0_core_clk_regs``, 11 loads, 51 fF, 66 ps of slew), and
  its leaf 81 then took 92 ps. After the first round the worst setup path
  at SS (+2.3 ps) started at ``u_table/bypass`` on that leaf, where the
  earlier version of the step had left +20.2 ps. Setup at SS is +7.0 ps
  after the hold round.
* The hold round costs a second full detailed route, because the router
  starts over after DRT-1231.
