Cluster with the centered strap pairs, routed clean, and a hold round on the routes
==================================================================================

The cluster was rebuilt from the grid stage on the final views of the
partition (:doc:`partition-eco-1`) after four changes to the scripts of
:doc:`cluster-route-1`:

- the M7 strap pairs lie symmetrically about the partitions' middle column,
  with one pair on it (``flow/cluster/pdn.tcl``),
- the flow repairs hold on the ingress and core scan inputs against a
  minimum input delay of -15 ps (``constraints/cluster_flow.sdc``),
- repair at global route uses a slew margin of 40% instead of 20%,
- detailed routing reroutes the nets that it leaves with violations, and a
  new stage repairs hold on the routed cluster's extraction before fill
  (``flow/cluster/extract.tcl``, ``flow/cluster/eco_hold.tcl``).

The stages ran with ``make cluster-gds CLUSTER_THREADS=8``. The route stage
ended clean at its first pass, so the reroute was not needed.

.. image:: cluster-route-2.png

IR drop
-------

Sign-off's drop analysis of :doc:`cluster-route-1` read 4.34% on VDD, worst
at the middle of every partition. The solver's network
(``write_pg_spice``) shows why: a hardened block's whole current enters its
supply pins through one 1 mOhm link to each of its M6 stripes, all at the
block's middle column (x = 87.19 um). The nearest M7 straps were 5.3 um to
either side, and that piece of each 0.288 um stripe is 7.0 Ohm::

    R371909 ITermNode_M1_87189_52881 Node_M6_87189_52881 R=1.000000e-03
    R1077917 Node_M6_81883_52881 Node_M6_87189_52881 R=7.000972e+00
    R1078403 Node_M6_87189_52881 Node_M6_92980_52881 R=7.640903e+00

About 16 mV of the 27 mV drop lay on those stripe pieces. The grid was tried
with the partitions' power alone on the floorplan (a copy of sign-off's
solver settings and bump sources, 2 minutes a case):

.. list-table::
   :header-rows: 1

   * - M7 pairs
     - VDD drop
     - VSS drop
   * - 11.10 um apart, none over the middle column (cluster-route-1)
     - 4.38%
     - 3.71%
   * - 10.40 um, a pair 0.28 um off the middle column
     - 1.43%
     - 2.16%
   * - 10.44 um, a pair centered on the middle column
     - 1.95%
     - 1.97%
   * - 6.96 um, centered
     - 1.87%
     - 1.87%

The centered pairs at about 10.4 um were kept, since closer pairs would take
M7 tracks from the ``cfg_`` and ``stat_`` buses for 0.1 point. The same
analysis on this run's routed database read 1.95% and 1.97%, and sign-off,
with the top's own cells, reads 1.93% on VDD and 1.95% on VSS.

Stages
------

Slack is the flow's own, with the -15 ps hold guard band on the ingress and
core scan inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - placement
     - +112.7 ps
     - -13.3 / -60.6 ps
     - 23,287 cells
   * - clock tree, after repair
     - +4.1 ps
     - -13.9 / -38.1 ps
     - 550 hold buffers
   * - global route, after repair
     - +0.8 ps
     - -24.6 / -159.0 ps
     - 941 hold buffers, no overflow
   * - detailed route
     -
     -
     - 0 violations, 63 minutes
   * - hold round, before (extracted)
     - +24.4 ps
     - -55.7 / -15,130 ps
     - 1,569 endpoints
   * - hold round, after
     - +3.8 ps
     - -39.9 / -243.1 ps
     - 1,461 hold buffers and 21 delay cells, 2,957 nets rerouted, 0 violations
   * - final
     - +3.8 ps
     - -39.9 / -243.1 ps
     - 27,025 cells

Sign-off
--------

``signoff run signoff/pcv_cluster.toml`` ran in two parts on this layout:
every group but the decks (``--record``, into ``build/signoff/pcv_cluster``),
and DRC with LVS (``--out build/signoff/c_drc``).

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`cluster-route-1`
     - This run
   * - routing
     - one M6 short
     - pass
   * - IR drop, VDD / VSS
     - 4.34% / 3.67%
     - 1.93% / 1.95%
   * - slew at SS
     - 23 pins, worst 372 ps
     - 2 pins, worst 322.5 ps (limit 320)
   * - setup at SS
     - +31.5 ps
     - -19.6 ps, 20 endpoints, ``in_valid`` into the partitions
   * - hold at FF
     - -10.1 ps, 9 top scan inputs
     - -10.8 ps, 2 endpoints, ``in_valid[7]`` into partition 7
   * - crossings, structure
     - fail
     - pass
   * - port skew, core_clk
     - 11.9 ps
     - 19.7 ps
   * - DRC (346 of 1,728 windows)
     - pass
     - pass, 74 minutes
   * - LVS
     - pass
     - pass

Diagnosis
---------

The setup misses are the hold round's own delay cells. Its last step puts
an HB1 delay cell before each pin that repair leaves, where the flow reads at
least 40 ps of setup at SS. The flow reads the ingress ports about 23 ps
better than sign-off does, so the cell on ``in_valid[2]`` (38.6 ps at SS)
turned +19 ps into -19.6 ps. The flow reads its constraints before the
parasitics, so ``at_mean_arrival`` picks its reference register on
latencies without wires, while sign-off picks it on the extracted ones. The
ECO and final stages must read the SDC again after ``read_spef``.

The hold window at ``in_valid`` is set by the partitions' clock pins. At the
tree stage they lay within 15.3 ps of each other at FF, and at the final
stage within 66.5 ps, with partition 7's pin 50.4 ps after the registers'
mean (579.3 ps against 512.8 to 551.5 ps for the others). Its ingress pins
then need that much more hold delay at FF than the others, while their setup
at SS leaves only the 5% of the period between the levels. Where the
partition's clock pins drift between the tree and the routes was not
traced in this run.

Own checks
----------

``make scan-shift-cluster`` shifted all 170 chains on this run's final
netlist (64,951 flops, longest 389, 525 s). ``make flat-timing`` reads the
ingress paths of partition 7 worse still than sign-off's views do::

    worst hold slack: -31.7 ps
    ports in_*   min: -31.7 ps, in_valid[7] to g_partition[7].u_partition/valid[0]$_SDFF_PN0_/D
    FAIL flat timing, func mode, FF
    ports in_*   max: -24.9 ps, in_data[3970] to g_partition[7].u_partition/bank_in[913]$_DFF_P_/D
    FAIL flat timing, func mode, SS

Shift mode passes at SS and misses hold at FF by 16.1 ps on the same
``in_valid[7]`` path.

Next
----

The ECO and final stages must read the SDC again after the parasitics, so
that the flow's port reference is sign-off's. The drift of partition 7's
clock pin between the tree and the routes must be found before the next
hold round, and the hold band of 15 ps on every ingress input is larger
than the 4 to 6 ps that flat timing differs by.
