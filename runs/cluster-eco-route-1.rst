ECO routing of the cluster in a session of its own
=================================================

Each cluster ECO stage destroyed the wires of the nets it touched and ran
``detailed_route`` on the whole cluster. cluster-route-7's first hold round
(519 changed cells, 1037 nets) spent 28 of its 31 minutes there at 14 threads,
5 h 21 min of CPU, in two sweeps of every tile: 15 and 12 minutes, 761
violations after the first.

``eco_route`` now writes the block as DEF with its global routes and routes the
touched nets in a session of its own (``flow/scripts/eco_route.tcl``), in which
every other net is a special net made of its own wire shapes. The router takes
those for fixed shapes and works only on the tiles that the routed nets cross.
It stops after its sixth iteration; the nets that its violations name, routed
or held, lose their wires in the stage and go through another session. The
routed wiring comes back as wire codes and is encoded into the stage's own
block. A check of the merged wiring (``flow/scripts/eco_check.tcl``) then runs
``check_drc`` around every spliced segment and changed cell, and the nets that
its violations name go round again too.

Both runs below are at 2 threads, with the project's 14-thread cluster build
running beside them (load 15 on 15 cores), on cluster-route-7's
``5_3_level.odb`` and its extraction.

The hold stage on the present flow
----------------------------------

``flow/cluster/eco_hold.tcl`` as it stands makes a smaller ECO on this
database than cluster-route-7 did, since 248f34a changed the partition views
and the partition pin terms after that run: 119 cells and 236 nets against 519
and 1037.

.. code-block:: text

   eco: 119 new or resized cells
   eco: 236 nets routed again
   eco: 249 nets without wires after global routing
   eco: round 1 left 6 violations
   eco: round 1, 11 nets routed again: scan_in[157], counts\[529\], net15911, net15970, net15969, net16184, u_count_read/_0029_, u_counters/_00861_, net16245, net16405, net16244
   merged check: 28500 um2 in 56 boxes in 301 s; 0 violations between the ECO's nets or cells and others, 4 on a spliced net alone, 314 elsewhere
   eco: routed in 1928 s and 2 rounds, 254 nets spliced
   router violations: 0
   unrouted nets: 0
   after eco
   SS setup: wns 3.4 ps, tns 0.0 ps; hold: wns 7.9 ps, tns 0.0 ps
   FF setup: wns 229.8 ps, tns 0.0 ps; hold: wns -9.3 ps, tns -68.0 ps

The global router's incremental round took the wires off 13 nets beside the
changed cells that the stage had not touched; they are routed with the rest.
The first session's six violations were shorts on M2 and M3 between new pins
and wires it held, and against VSS; five held nets were released for the
second. The stage took 34 min 27 s, the routing part 32 min of it: first
session 19 min 12 s of routing (37 min of CPU), second 6 min (11 min of CPU, its
11 nets include two long ones), merged check 5 min. The routing session's
memory peaked at 8.4 GB. A second run gave the same sessions, wiring and
timing in 30 min 30 s, 28 min of it routing.

Against the input, 36,290 nets outside the 254 spliced keep exactly the same
wire codes; instances, placement status, dont_touch, blockages, rows,
nondefault rules, vias and both supplies' special wires are unchanged. Wire
length went from 578,961 to 579,023 um.

cluster-route-7's ECO routed again
----------------------------------

For a like comparison, cluster-route-7's own output (``5_4_hold.odb``) had the
wires of its 1037 nets taken off again against the same input's placement and
went through the new ``eco_route``:

.. code-block:: text

   eco route: 1037 nets to route, 35904 held as special wires
   [INFO DRT-0199]   Number of violations = 153.
   [INFO DRT-0267] cpu time = 00:33:45, elapsed time = 00:17:18, memory = 4186.27 (MB), peak = 4575.52 (MB)
   merged check: 27000 um2 in 54 boxes in 290 s; 0 violations between the ECO's nets or cells and others, 5 on a spliced net alone, 393 elsewhere
   eco: routed in 1397 s and 1 rounds, 1037 nets spliced

The first iteration left 153 violations against 761, and the router was clean
after its fifth: 34 min of CPU against 5 h 21 min, so at 2 threads the route
took about what the old one took at 14. Wire length is 578,953 um against
578,951; no net outside the 1037 changed, where the old route had moved 12.
Both databases timed on their own extraction with the present views:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Setup WNS at FF
     - Hold WNS / TNS at FF
   * - whole cluster (cluster-route-7)
     - -31.9 / -6137.1
     - +7.6
     - +197.8
     - -9.3 / -47.4
   * - session of its own
     - -32.0 / -6212.9
     - +7.9
     - +198.1
     - -9.2 / -47.7

The setup miss at SS is the present views' reading of cluster-route-7's ECO,
not of the route.

The merged check
----------------

``check_drc`` on the routed, levelled input finds 1011 violations that the
router counted as none: 985 name one net alone, 722 of them on M3 at x = 8 um,
where a net's VIA23 and VIA34 meet a partition pin. On the whole cluster it
took 287 s and 14 GB, and 13 GB on one 140 by 30 um box in the top logic, so
the check runs in boxes of at most 20 by 30 um, in a session that reads the
block as DEF. Only violations that name a spliced net or a changed cell with
another net or cell count; the four or five on one spliced net alone are of
the partition pin kind.

Layout check
------------

GDS of the input, of the hold stage's output, of cluster-route-7's output and
of its ECO routed again, each made with ``def2stream.py`` as ``final.gds`` is,
was clipped on M1 to M7 to the merged check's boxes and checked with the width
and spacing rules of the platform's ASAP7 deck for V1 to M7. The whole deck ran
at about one rule a minute on these clips and was stopped. A short merges into
one polygon in the GDS and shows only in the router's check.

.. list-table::
   :header-rows: 1

   * - Compared
     - Markers only in the second
     - Markers only in the first
   * - input, hold stage
     - M4.S.5 2, M5.S.5 2
     - M4.S.5 8, M5.S.5 10
   * - cluster-route-7, its ECO routed again
     - M4.S.5 6, M5.S.5 2
     - M4.S.5 20, M5.S.5 8

The input has 2792 M4.S.5 and 508 M5.S.5 markers in the same boxes, and no
other rule differs.
