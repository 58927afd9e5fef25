Cluster on the new partition views, crossings on M7 and constraints after the parasitics
=======================================================================================

The cluster was built from synthesis on the final views of
:doc:`partition-eco-2` with ``make synth-cluster`` and
``make cluster-gds CLUSTER_THREADS=10``, with the scripts of 9110825 up to
the routed database and of f1ee35b from the hold round on. Against
:doc:`cluster-route-2` the changes are:

- the crossing branches of the partition tree stand in the pin's column
  (:doc:`cluster-grt-3`),
- every stage reads its constraints after the parasitics that it times with,
- the hold band on the ingress and core scan inputs is 8 ps, was 15 ps,
- the hold round places delay cells only where setup at SS leaves 50 ps, and
  sizes up the drivers of signal nets over 97% of the slew limit,
- the partition views give ``in_valid`` a setup time of 71.2 ps at SS,
  was 150.9 ps.

.. image:: cluster-route-3.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - placement
     - +110.3 ps
     - -6.2 / -17.2 ps
     - 23,289 cells; 233 s
   * - clock tree, after repair
     - +12.0 ps
     - -6.0 / -10.8 ps
     - 24,662 cells, 577 hold buffers; pins within 12.6 ps at SS, 17.9 ps at FF; 216 s
   * - global route, before levelling
     - -4.1 ps
     - -38.5 / -2,242.0 ps
     - no overflow (13.82% usage); pins within 53.0 ps at SS, 18.2 ps at FF
   * - global route, after repair
     - +10.0 ps
     - -8.2 / -21.6 ps
     - 25,567 cells, 825 hold buffers, 78 levelling buffers; 843 s
   * - detailed route
     -
     -
     - 0 violations (empty DRC report, and the stage stops on any); 2,410 s
   * - hold round, before (extracted)
     - +45.5 ps
     - -77.6 / -6,980.2 ps
     - pins within 53.0 ps at SS, 49.0 ps at FF
   * - hold round, after
     - +16.7 ps
     - -17.7 / -100.5 ps
     - 9 delay cells, 120 drivers sized for slew, 408 new or resized cells, 814 nets routed again, 0 violations; 2,127 s
   * - final
     - +16.7 ps
     - -17.7 / -100.5 ps
     - 25,855 cells besides partitions, taps, decaps and fill; 159 s

Figures are the flow's, with the -8 ps hold band. The extraction stage wrote
its log under the route stage's name and overwrote it, so the route stage's
own lines are lost; ``flow/cluster/rules.mk`` now names the extraction's log
apart. The first attempt at the
hold round sized 122 drivers in place, most of them port buffers in the
north strip, and left them locked with their neighbours, so the placement
check after legalisation failed on 32 overlaps (DPL-0033). f1ee35b unlocks
the cells that the round resizes and raises the threshold to 97% of the
limit; the round was run again from the routed database.

Clock
-----

The extraction reads the tree later and more unevenly than the global
routes do: the top registers' mean at SS went from 1,066.1 ps (spread
28.4 ps) on the global routes to 1,135.3 ps (spread 99.2 ps), and at FF
from 687.3 ps (48.0 ps) to 765.6 ps (113.8 ps). The partition pins spread
over 20.4 ps at SS and 23.5 ps at FF on the global routes and over 53.0 ps
and 49.0 ps on the extraction, with partition 5 the earliest (-30.9 ps from
the registers' mean at FF) and partition 4 the latest (+18.1 ps). Partition
7 lies 16.2 ps before the mean at FF, where it lay 50.4 ps after it in
:doc:`cluster-route-2`.

Sign-off
--------

``signoff run signoff/pcv_cluster.toml`` ran in parts on this layout, each
with its own ``--out``: logic, timing and layout with ``--record``
(``build/signoff/pcv_cluster``, 1,320 s on 6 threads), function and project
(``build/signoff/c_func``), LVS (``build/signoff/c_lvs``), and bench, slack
and goals together (``build/signoff/c_goals``), because the goals need the
period that the timing group measures and failed with an error in the
function run alone. DRC was not run on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`cluster-route-2`
     - This run
   * - setup at SS
     - -19.6 ps, 20 endpoints
     - +13.6 ps (TT +150.3, FF +221.3)
   * - hold at FF
     - -10.8 ps, 2 endpoints (``in_valid[7]``)
     - -11.0 ps, 8 endpoints, worst ``scan_in[167]`` into
       ``u_counters/g_part[4].g_counter[0].count_q[4]``, 50.2 ps in all
   * - hold at SS, TT
     -
     - +24.6, +6.4 ps
   * - electrical
     - 2 pins, worst 322.5 ps
     - slew at SS on ``clkregs_region_7/A`` 342.9 ps (TT 333.2 ps), capacitance
       at SS on ``input4698/Y`` 186.5 fF against 184.3
   * - IR drop, VDD / VSS
     - 1.93% / 1.95%
     - 1.93% / 1.95%
   * - port skew, core_clk
     - 19.7 ps
     - 19.9 ps (at most 49); clock slew 31.9 ps at TT
   * - power at SS, workload run
     - 471.1 mW
     - 470.7 mW (memory power an estimate)
   * - routing, crossings, structure, equiv, grid, macros, placement, corners,
       parasitics, clocks, sdc, constrained, exceptions, rtl, power, ir
     - pass
     - pass
   * - bench, coverage (99.2% lines, 98.5% branches), gatesim, mutants, goals
       (522.45 Gb/s), levels, LVS
     - pass
     - pass
   * - DRC
     - pass on 346 of 1,728 windows
     - not run

The slew miss is the input of the north strip's register region buffer, on
the clock net from the branch driver in channel 5 across partitions 6 and 7.
The hold round sizes drivers of signal nets only, so it left that net alone.

Own checks
----------

``make scan-shift-cluster`` shifted all 170 chains on this run's final
netlist (64,951 flops, longest 389, 477 s), and the damaged description failed
on chains 160 and 161. ``make flat-timing``, on the sign-off folders of this
run and :doc:`partition-eco-2`::

    PASS flat timing, func mode, SS      worst setup +3.8 ps, hold +21.6 ps
    PASS flat timing, shift mode, SS     worst hold +25.9 ps
    FAIL flat timing, func mode, FF      worst hold -34.4 ps, scan_in[167] into the counters;
                                         ports in_* min -23.6 ps, in_valid[4] to partition 4's valid[0]
    FAIL flat timing, shift mode, FF     worst hold -9.3 ps, in_valid[4] to partition 4's valid[0]

The damaged partition parasitics failed as they must.

Open
----

* Hold at FF on 8 endpoints, worst from the top scan inputs. In the hold
  round repair_hold found 189 endpoints, inserted 18 hold buffers and
  stopped with RSZ-0064; the delay-cell step, which takes pins with more
  than 50 ps of setup at SS among the 50 worst hold endpoints, took 9 pins
  and then found none.
* The extraction reads the tree 50 to 70 ps later than the global routes and
  twice as uneven, so levelling on the global routes does not hold on the
  layout.
* Flat timing reads hold into the partitions about 20 ps worse than their
  views, because the views carry no derates; ``in_valid``'s band of 40 ps in
  the partition's ECO rounds moved its view's hold time by 14 ps only
  (71.4 to 57.2 ps at FF).
* The clock net into ``clkregs_region_7`` needs a repeater or a stronger
  driver.
