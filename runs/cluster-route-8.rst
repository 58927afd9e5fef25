Cluster on the widened partition views, test inputs under case analysis
=======================================================================

This run built the cluster from its floorplan at 365190a on the partition
views of 248f34a, whose input checks are widened by what the derates take
from each input's own worst paths (up to 28.1 ps of hold at FF and 87.8 ps
of setup at SS), and on the flow constraints that hold ``scan_en`` and
``scan_mode`` at 0 by case analysis in place of a setup multicycle.
``make cluster-gds CLUSTER_THREADS=14``.

.. image:: cluster-route-8.png

The picture shows the levelled database (``5_3_level``), the last one that
this run completed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS / TNS at FF
     - Wall time
   * - ``3_place`` (ideal clocks)
     - -88.9 (cluster-route-6: +51.1)
     - -6.4 / -16.5
     - 391 s
   * - ``4_cts``, after repair
     - +19.7
     - -23.1 / -45.5
     - 175 s
   * - ``5_1_grt``, after repair
     - +24.0
     - -9.9 / -9.9
     - 804 s
   * - ``5_2_route``, 0 router violations
     - +24.6
     - -34.5 / -647.2
     - 2,318 s
   * - ``5_3_level``, 64 delay buffers, 92 nets routed again, 0 violations
     - +34.2
     - -28.7 / -528.2 (cluster-route-7: -33.5 / -195.0)
     - 1,486 s

The placement reads the widened setup checks at the partition inputs with
ideal clocks; the tree stage's repair took them back to +19.7 ps. After
levelling the partition pins lie at 466.8 to 489.2 ps at FF and the
register skew of ``core_clk`` at FF is 39.3 ps. The first hold round
started with 11.7 ps of hold uncertainty at the partition pins (the
reference term alone) and 30 ps of setup.

Why the run stopped
-------------------

The first hold round stopped in its slew step:

.. code-block:: text

   [ERROR FLW-1803] slew and capacitance report names scan_en, which is not in the database

The report read 101,983 ps of slew at the scan enable pins of the top's
flops, against a limit of 310 ps. ``scan_en`` was never buffered:
``buffer_ports`` and ``repair_design`` pass by a net under case analysis,
so the port drove all 2,777 of its pins on one net from placement on. The
global route stage had already listed the miss (98,066 ps at
``g_partition[0].u_partition/scan_en``) and gone on. Timing was not
affected, because the net is constant in both the flow's and sign-off's
functional analysis, but no layout with that net could pass sign-off's
transition check.

Fix
---

db3fbc6 releases ``scan_en`` and ``scan_mode`` from case analysis while the
port buffers go in and while each electrical repair runs, and holds them at
0 again for timing. A new check stops the placement and global route stages
if any slew lies above twice its limit after repair. Both were tried on this
run's placement: the check failed on it (FLW-1305), and after the released
repair the net had one load (its port buffer) and the worst slew lay 20%
under its limit. On cluster-route-6's placement the check passed. The
cluster is built again from its floorplan (cluster-route-9).

Not run on this layout: flat timing, sign-off and the later ECO stages.
