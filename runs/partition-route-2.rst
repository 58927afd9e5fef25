Partition, second route with the ECO stage
==========================================

The partition netlist of commit b4c4c63, before the declared-end change of
the RTL, was placed again and taken through the clock tree, global and
detailed routing, the new ECO stage and fill with the stage scripts of
commit 24ec8e3 and the memory derates that the flow takes since 016944d.
Two settings were still the earlier ones: clock wires on M4 to M6, and
``scan_en`` with an input budget of half the period in the flow's
constraints. This run tried the scripts ahead of the new RTL, and no
``signoff run`` was made on it, because the RTL has moved on. The timing
below is OpenSTA on the extracted parasitics with the functional
constraints, in a session of the project's own.

.. image:: partition-route-2.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold worst slack
     - Other
   * - clock tree
     - +9.6 ps
     - +7.5 ps
     - 50,692 cells, 860 clock buffers, 7,292 hold buffers; 3 of 110 port register leaves raised
   * - global route
     - -13.5 ps (``scan_en`` tree only)
     - +9.7 ps
     - overflow 0
   * - detailed route
     -
     -
     - 35 minutes on 8 threads, 18.6 GB at its peak; 0 violations, 0 unrouted nets
   * - ECO
     - +0.5 ps before, flow constraints
     - -4.5 ps before, +5.3 ps after
     - 24 new or resized cells, 45 nets routed again, 0 violations
   * - final, functional constraints
     - +19.9 ps
     - +4.1 ps
     - 53,149 cells; no slew or capacitance miss; clock latency 301 ps, skew 106.5 ps at SS

The register paths met setup at SS with 19.9 ps to spare, under the memory
derates of 1.57 that the flow now takes, and the ECO stage routed its
changes clean in about 20 minutes. It did not stop on a pin without access,
as a trial of it did on the routed database of partition-route-1, where
546 cells had changed and the router found no access point for the scan
enable of ``g_lane[2].u_lane/range_r4[15]`` twice in a row. The stage now
keeps a free site beside every new or resized cell and routes a net again
when the router reports such a pin.

After the ECO the flow's own constraints read -34.1 ps, all on the
``scan_en`` tree, where hold repair had put buffers::

     1    7.1   47.0   93.2  930.3 v hold14316/Y (BUFx2_ASAP7_75t_R)
     4   14.1   54.3   75.4 1005.6 v clone14315/Y (BUFx4_ASAP7_75t_R)
     3    5.1   35.9   59.4 1065.0 v hold14317/Y (BUFx2_ASAP7_75t_R)
                             -34.1   slack (VIOLATED)

Sign-off holds ``scan_en`` at 0 or 1 in every mode, so the flow's
constraints now give it no input budget and no hold check, which leaves
hold repair to the shift paths themselves.

The register clock skew grew from 57.7 ps at the clock tree to 112 ps at
global route. The tree is built for M5's resistance, while the global router
put clock wires on M4 as well, so clock wires are now kept to M5 and M6.
