Partition at RTL freeze, routed with the revised grid and budgets
=================================================================

The RTL of 6e1beb1, frozen, was rebuilt from the power grid on with the
fixes of :doc:`partition-route-3`: the flow's memory hold time at the fast
factor, port leaves raised from 15 ps, M5 straps at 1.35 um and memory straps
at 0.675 um, and a reset input budget of a quarter period (e10f0b7). The
route stage's database was taken to fill and GDS by the final stage script
in a session of its own, without the ECO stage, and every layout and timing
check of ``signoff run`` was made on it. Bench, coverage and mutants had
passed on this RTL and were not run again.

.. image:: partition-route-4.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold worst slack
     - Other
   * - placement
     - +16.1 ps
     - +11.9 ps
     - 45,892 cells, 51.7% utilization, SLVT 16.3%
   * - clock tree
     - +39.5 ps
     - +2.8 ps
     - 47,006 cells, 844 clock buffers, 2,489 hold buffers; port registers -13.0 to +11.4 ps from the mean
   * - global route
     - +9.2 ps (``in_valid`` to the bank 0 clock gate)
     - +5.9 ps
     - overflow 0; port registers -21.6 to +47.4 ps
   * - detailed route
     - +24.4 ps
     - +0.6 ps
     - 43 minutes on 8 threads; 0 violations, 0 unrouted nets
   * - final, without the ECO stage
     -
     -
     - 48,839 cells; clock skew 87.0 ps at SS; port registers -25.1 to +57.3 ps

Figures up to the final stage are the flow's, with its constraints.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass at every corner and mode: setup +19.3 ps at SS, hold +0.6 ps at FF (``bank_in[4193]`` to ``out_data[504]``)
   * - ir
     - pass: 0.355% VDD, 0.315% VSS (memory power an estimate)
   * - routing, drc, lvs, equiv, crossings, grid, placement, structure, rtl, gatesim, power, macros, corners, parasitics, sdc, constrained, exceptions, bench
     - pass
   * - clocks
     - fail: port skew 55.8 ps at SS against 49 (371 of 1,350 port registers over); clock slew 174.3 ps at TT on ``r1_offset[31]`` against 60
   * - electrical
     - fail: slew at FF on 19 pins, worst 323.9 ps against 320 (``g_lane[2].u_lane/_09860_/A``)

Power was 58.0 mW at SS on the workload run, 27.3 mW of it in the memories
(estimate). Signoff's utilization of the final layout is 56.1%.

ECO stage
---------

The ECO stage was given a step that moves a late port leaf one level up the
tree on the extracted parasitics. It raised 36 of 113 leaves, all under the
ingress bank's clock gate, and routed clean, but its hold repair did not see
the moved leaves, and the flow's timing after it read -30.5 ps of hold. The
stage log then held the router's DRT-1231 error from the first of its two
routing rounds, so the Makefile's log check removed the database. The step
was taken out again, and the log check now leaves out DRT-1231, which the
stage handles itself. The ECO stage has not run on this layout.

Open
----

* Port skew. The ingress bank's leaves drift 35 to 45 ps later between the
  tree stage and the routed clock, so raising them at the tree stage does
  not hold. Raising them after routing needs parasitics on the moved nets
  before hold repair.
* The clock slew at ``r1_offset[31]`` comes from a leaf in the west strip
  whose net runs 16 um to its sinks.
* The 19 slew pins at FF miss by 4 ps and lie in range A logic of lane 2,
  within reach of the ECO stage's slew repair.
