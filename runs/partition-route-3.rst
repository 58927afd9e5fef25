Partition with declared ends, first route and sign-off probe
============================================================

The global route of :doc:`partition-grt-4` was taken through detailed
routing, the ECO stage, fill, GDS and the hand-off views, and a sign-off run
of every layout and timing check was made on a copy of the result (bench,
coverage and mutants had passed on this RTL before). Three misses came out,
each with a cause in the flow's settings, and the partition was rebuilt from
the power grid on.

.. image:: partition-route-3.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold worst slack
     - Other
   * - detailed route
     -
     -
     - 32 minutes on 8 threads; 0 violations, 0 unrouted nets
   * - ECO, before
     - +26.6 ps
     - -36.4 ps (table address at FF, flow constraints)
     -
   * - ECO, after
     - -23.5 ps (table address)
     - -19.0 ps (same pins)
     - 99 new or resized cells, 198 nets routed again in 19 minutes, 0 violations
   * - final
     -
     -
     - 48,849 cells; clock latency 269.5 ps, skew 87.1 ps at SS

Sign-off
--------

::

    FAIL  slack   setup/func/SS: -0.026791 ns (at least 0), core_rst_n to u_table/u_ram/addr_in[5];
                  8 of 15930 endpoints miss, by 0.1331 ns in all
    FAIL  clocks  port_skew/func/SS/core_clk: 0.054375 ns (at most 0.049), bank_in[807]$_DFF_P_/CLK
                  at 0.331, mean 0.2766; 94 of 1349 port registers over
    FAIL  ir      drop/VDD: 0.53286 % (at most 0.5), 3.36 mV at g_lane[2].u_context/u_ram
                  drop/VSS: 0.52397 % (at most 0.5), 3.3 mV at clkbuf_memory_3

Routing, DRC, LVS, equivalence, crossings, electrical, parasitics, corners,
power (57.7 mW at SS) and the constraint checks passed. Hold passed at
every corner and in both modes, by 1.4 ps at SS (``scan_in[5]``) and 5.0 ps
at FF. Clock slew was 58.5 ps at TT against 60.

Causes and fixes
----------------

*Setup at the table.* The flow took the memories' hold time with the slow
factor at both corners (83 ps), so its ECO put a 164 ps HB4xp67 on the
table's address from ``core_rst_n`` to meet that at FF, and broke setup at
SS::

     8    6.2  118.4  164.2  988.8 v u_table/hold9509/Y (HB4xp67_ASAP7_75t_R)
                                -23.5   slack (VIOLATED)

At SS the memories' hold had 59.8 ps to spare, so only FF binds. The flow
now takes the hold time with the fast factor (55 ps), the same as sign-off
at FF (``constraints/partition_common.sdc``).

*Port skew.* The 528 ingress registers of R0 hang below the bank clock gate,
which the tree builder had put behind two delay buffers to balance it. Its
leaves came out up to 57 ps after the registers' mean on the routed clock,
against 30 ps at the tree stage, and 567 port registers lay more than 40 ps
late. Leaves of port registers are now raised from 15 ps over the mean
(``flow/partition/cts.tcl``), and every stage's clock report gives the port
registers' spread.

*IR drop.* The grid was rebuilt on the routed database at other pitches
and only the ``ir`` check was run on each:

.. list-table::
   :header-rows: 1

   * - M5 core straps
     - M5 memory straps
     - VDD
     - VSS
   * - 2.7 um
     - 1.35 um
     - 0.53%
     - 0.52%
   * - 2.7 um
     - 0.675 um
     - 0.40%
     - 0.52% (``clkbuf_memory_3``)
   * - 1.35 um
     - 0.675 um
     - 0.35%
     - 0.32%

The last is now the grid. M5 carried 15.7% of the signal wiring at global
route, so the extra straps cost little.
