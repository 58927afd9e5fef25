Cluster slew and path hold stages on cluster-route-5's routed database, sign-off
================================================================================

The cluster's database up to its second hold round (``5_5_hold``) is that of
:doc:`cluster-route-5`. From there ``make cluster-gds CLUSTER_THREADS=8`` ran
the two new ECO stages of 9544ddc, each on the routed database and the
extraction of the stage before, then the final stage and GDS:

- ``5_6_slew`` (``flow/cluster/eco_slew.tcl``): times SS, FF and TT on the
  extraction, moves the driver of each clock net whose register clock pins
  exceed 90% of the 60 ps limit at TT to the middle of its sinks (its dummy
  loads with it), and splits a two-pin signal net over 97% of the 320 ps
  limit at SS with a buffer at its middle.
- ``5_7_hold`` (``flow/cluster/eco_path_hold.tcl``): for each endpoint under
  +6 ps of hold at FF, turns the hold buffers that feed it alone into their
  SLVT twins and then adds delay back in steps (a hold buffer one size up, or
  a new SLVT hold buffer at the endpoint), each step the one with the most
  hold for its setup and none leaving less than 15 ps of setup at SS.

Both stages ran beside revision B's rounds at 4 threads, which is most of
their 2,495 and 2,502 s. The slew stage's closing report of signal slew was
wrong in this run: it set the 97% target as a design limit in ns where the
design's unit is ps, so the report listed every pin. The pins it acted on were
picked from their slews, not from that limit. a497e03 drops the line; with
it the stage's inputs differ from this run's.

.. image:: cluster-route-6.png

Why the stages
--------------

Read on cluster-route-5's final extraction (``build/probe`` sessions of
OpenROAD on ``final.odb`` and ``final.spef``):

- The 5 register clock pins over 60 ps at TT all hang on
  ``clknet_4_5_0_u_counters/g_part[5].bank_clk``. Its BUFx12 driver sat at
  x = 91 um, with three sibling leaf buffers, while its nine flops lie at
  x = 110 to 146 um; the net ran 40.3 um on M2, 26.8 um on M3 and 14.5 um on
  M4, and reached 68.4 ps at TT (73.6 ps at SS). Sizing cannot shorten that
  wire.
- ``place16145/A`` (349.4 ps at SS) ends a two-pin net from ``place16146``
  (BUFx4f) 195 um away with 51.5 fF of wire; the path is a scan-out path
  with over 500 ps of hold margin.
- The worst hold endpoint, ``scan_in[166]`` into
  ``u_counters/g_part[0].g_counter[2].count_q[6]/SI``, runs through two RVT
  HB4 hold buffers, the port buffer and an RVT HB1 (+28.1 ps setup at SS,
  -9.7 ps hold at FF). Swapping each of them in turn among the HB and BUF
  cells of the three thresholds showed what a ps of FF hold costs in SS
  setup: 3.3 ps with the RVT hold buffers, 2.9 ps with LVT and 2.6 ps with
  SLVT. A trial of the path hold stage with a 3 ps target on the unrouted
  ``5_5_hold`` database brought all 8 endpoints under it to +3.0 ps or more
  while every one of them gained setup (the worst from +28.1 to +43.6 ps),
  so the routed stage uses 6 ps.
- One clock gate's clock pin, ``u_cfg_chain/g_stage[6].u_gate/u_icg/CLK``,
  is at 162.7 ps at TT, at the end of 220 um of M6 and M7 from its gate
  buffer. Sign-off's clock-pin slew check counts register clock pins only
  (2,751), so it does not fail, and the slew stage leaves it: moving the gate
  buffer would hand the long wire to its input net from a BUFx4 delay buffer.
  It stays a listed weakness.

Stages on the extraction
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Other
   * - second hold round (``5_5_hold``, cluster-route-5)
     - +11.3 ps
     - -9.7 / -42.3 ps
     - clock-pin slew at TT 68.4 ps, 5 of 2,751 register pins over 60 ps
   * - slew stage (``5_6_slew``)
     - +11.4 ps
     - -11.3 / -45.7 ps
     - 2 leaf buffers moved 35 to 40 um east with their dummy loads, 1 BUFx4f
       at the middle of the 195 um net, 5 nets routed again, 0 violations;
       clock-pin slew at TT 46.3 ps worst, 0 pins over 60 ps; 2,495 s
   * - path hold stage (``5_7_hold``)
     - +8.0 ps
     - +5.9 / 0 ps
     - 9 endpoints under 6 ps, 22 hold buffers to SLVT, 11 SLVT hold buffers
       added, 33 new or resized cells, 50 nets routed again, 0 violations;
       2,502 s
   * - final
     - +8.0 ps
     - +5.9 / 0 ps
     - 27,423 cells, 8 partitions; 3,020 of them SLVT (11.0%, counted in
       ``final.v``); 181 s

The moved leaf buffers made one of their flops,
``g_part[5].g_counter[3].count_q[0]``, 1.6 ps worse in hold at FF before the
path hold stage. The path hold stage's endpoints, extracted, at FF hold and
SS setup:

.. code-block:: text

   u_counters/g_part[5].g_counter[3].count_q[0]/SI   hold  +8.0   setup +31.5
   u_counters/g_part[0].g_counter[2].count_q[6]/SI   hold +13.2   setup +24.3
   u_counters/g_part[1].g_counter[1].count_q[4]/SI   hold  +5.9   setup +37.8
   u_bcast/data[9]/SI                                 hold +31.4   setup  +8.0
   u_counters/g_part[4].g_counter[4].count_q[29]/SI  hold +21.1   setup +38.4
   u_counters/g_part[1].g_counter[1].count_q[1]/SI   hold  +7.3   setup +49.6
   u_counters/g_part[7].g_counter[4].count_q[4]/SI   hold +16.8   setup +44.9
   u_counters/g_part[2].g_counter[1].count_q[11]/SI  hold  +8.7   setup +47.3
   u_counters/g_part[5].g_counter[3].count_q[25]/SI  hold +18.4   setup +729.6

``u_bcast/data[9]`` came out of the extraction 20 ps over its target in hold
and 28 ps under its timed setup (+11.4 and +36.2 ps before routing): the new
buffers' nets had no parasitics when they were timed, and their
placement was not read. Its setup is the design's worst at SS in the flow
and at sign-off.

Sign-off
--------

``signoff run -j6 signoff/pcv_cluster.toml --record``, the whole
configuration in one run (18:38 to 19:32, beside revision B's rounds; DRC
3,108 s of it), ended in::

   SIGNOFF PASS pcv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`cluster-route-5`
     - This run
   * - setup at SS
     - +4.1 ps
     - +1.5 ps (``scan_in[160]`` into ``u_bcast/data[9]/SI``); TT +131.1 ps,
       FF +201.1 ps; shift mode +3,492.7 ps at SS
   * - hold at FF
     - -6.9 ps, 6 endpoints
     - +6.2 ps (``u_cfg_chain`` stage 4 into stage 3); SS +8.3 ps, TT +13.4 ps
   * - electrical
     - slew at SS on ``place16145/A``, 349.4 ps
     - pass; worst slew 310.4 ps at SS (``place16024/A``, limit 320)
   * - clocks
     - clock-pin slew at TT on 5 of 2,751 pins, 68.4 ps
     - pass; clock-pin slew 46.3 ps at TT, 0 of 2,751 pins over 60; port skew
       29.4 ps at FF, 26.1 ps at TT, 24.0 ps at SS (at most 49)
   * - IR drop, VDD / VSS
     - 1.93% / 1.95%
     - 1.93% / 1.95%
   * - power at SS
     - 470.9 mW
     - 470.9 mW, 465.1 mW of it in the partitions (58.14 mW each from the
       partition's own run; memory power an estimate)
   * - DRC
     - not run
     - pass (258 rules of the deck)
   * - LVS
     - pass
     - pass (0 shorts, 0 of 36,526 nets open; the kit has no LVS deck, so
       metal and vias were traced to the pins and no device was extracted)
   * - every other check, levels and goals (522.45 Gb/s) among them
     - pass
     - pass

An earlier sign-off of the same layout in parts (logic, timing and layout
with ``--record``, from 17:23) had the same slack, clocks and electrical
figures. It read 5.8 mW of power and 0.60% of IR drop, because a
timing-only run of the partition's sign-off, made for its parasitics, had
just replaced the partition's report with a partial one, so each partition
counted with no power. The partition's full sign-off was run again
(SIGNOFF PASS, figures unchanged in ``runs/signoff.csv``) before the run
above.

Own checks on this layout
-------------------------

- ``make scan-shift-cluster``: all 170 chains pass (64,951 flops, longest
  389, 540 s); the damaged description fails on chains 160 and 161 as it
  must.
- ``make flat-timing``: passes at SS in func mode (setup +1.1 ps, hold
  +6.2 ps) and shift mode, and at FF in shift mode (hold +2.0 ps). It fails at
  FF in func mode: hold -14.6 ps, ``scan_in[150]`` into a scan input in
  partition 7, and the ingress inputs at -6.2 ps (``in_valid[7]`` into
  partition 7's ``valid[0]``). The script's port reference at FF is
  660.1 ps, 23.9 ps before the flow's (684.0 ps), as on cluster-route-3. The
  make target ends in error on that FAIL, as it must.

Weaknesses
----------

- The setup margin at SS is 1.5 ps, on the endpoint whose new hold buffers
  came out of the extraction 28 ps slower than timed before routing.
- ``u_cfg_chain/g_stage[6].u_gate/u_icg/CLK`` has 162.7 ps of clock slew at
  TT; sign-off does not count clock-gate pins.
- The in-session reroute rounds of ``detail_route.tcl`` are still in place,
  although cluster-route-5 showed that they do not clear such shorts.
