Design review
=============

The plan was reviewed before design work, for faults in ordinary operation,
at limits, in errors and mode changes, and against its budgets. Each row
gives the failing case, its severity, the change made, and the testbench run
or flow run that covers it. Run names are those of ``tb/partition_runs.txt``
and ``tb/cluster_runs.txt``. The last five rows come from a second reading of
the plan against the requirements, once the RTL was complete. Each case was
turned into a test and run on the design as it stood, and the design was
changed only where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A VXLAN packet has its inner IPv4 total length in beat 1 (bytes 66 and 67). When beat 1 follows its SOP on the same channel within five cycles, the context read returns the previous packet's word, so the field is never captured.
     - High
     - The positions of the length and checksum fields belong to the range state, which is fixed at SOP and forwarded from R2 to R6. Captured bytes travel with the sum and are forwarded at R5.
     - partition ``test=same_channel``
   * - VXLAN over IPv4 usually sends a zero outer UDP checksum, which then fails the lane.
     - High
     - Descriptor bit ``zero_none`` and two zero flags in the context word.
     - partition ``test=zero_udp,ip_options``
   * - A fabric reset alone during a broadcast leaves partitions with mixed rows, or lets a late acknowledge complete the next command.
     - High
     - The engine copies the command into core registers and always finishes a broadcast. After a fabric reset, ``cmd_busy`` holds until the core's acknowledge is low. A core reset during a broadcast sets ``STATUS.error``.
     - cluster ``test=fabric_reset``, ``test=core_reset``
   * - An IPv4 header with options (IHL 6) shares a parse state with IHL 5, so a fixed range sums the wrong bytes.
     - Medium
     - Range A may end at another layer's offset (``a_end`` = 2).
     - partition ``test=zero_udp,ip_options``
   * - With an SOP beat in every cycle the single-port table is never idle, so a table write waits for ever.
     - Medium
     - A holding register takes the write and acknowledges at once, serves matching SOP beats, and drains at the first cycle without a read or with a matching one. ``STATUS.held`` shows partitions that still hold a write. The first write never waits, but a second one waits for the held write, so traffic that reads another row in every cycle still holds later commands, and wait states on the bus, for as long as it lasts. Table writes go into idle read slots as the specification sets out, so this wait stays, and doc/interface.rst states it.
     - partition ``test=table_writes``, ``test=workload``
   * - With a two-flop synchronizer on HRESETn the slave leaves reset two cycles after the master, so a first-cycle write completes with OKAY and is lost.
     - Medium
     - ``fabric_rst_n`` is used directly as the synchronous HRESETn. The first core edge at which a beat is taken after ``core_rst_n`` rises is specified.
     - cluster ``test=registers``, ``test=fabric_reset``, ``test=core_reset``; partition ``test=reset_traffic``; the four-state reset simulation (``make reset-xcheck``)
   * - Five lanes leave 25 bits of the 128-bit row for each descriptor.
     - Medium
     - ``LANES`` is 3 or 4.
     - the first synthesis at three and four lanes, run record ``synth-lanes``
   * - The partition's area left out a bank, the port buffers, the memory hold buffers and the halos, which would have left the cells at 65 to 74% of the free area.
     - Medium
     - 4,700 um2 of cells and a core of about 142.5 by 95 um; the context memories of each pair face one common pin channel.
     - ``scripts/check_floorplan.tcl`` on every placement, run record ``partition-place-1``, the global-route congestion report
   * - The beat crosses the table memory on M6 only, about 570 nets on 1,150 free tracks.
     - Low
     - The crossing is judged on the first global route.
     - the global route of the frozen RTL, run record ``partition-grt-4`` (no overflow on any layer after repair, and its congestion map)
   * - The cluster top holds about 15,000 cells, not the 11,000 first estimated.
     - Low
     - The estimate is corrected. The planned size stays the specification's figure and the measured count is reported.
     - the ``size`` check of sign-off (12,868 synthesized cells, in the README's results), and run record ``cluster-route-6`` (27,423 cells in the final layout)
   * - A partition fed over its M6 pins drops about 0.2%, a cluster fed from M9 bumps 1.3 to 2.7%.
     - Low
     - The 3% limit is split as 0.5% in the partition and 2.5% in the cluster, with bumps modelled as pad areas.
     - the ``ir`` check at both levels, run records ``partition-eco-2`` (0.355% VDD, 0.315% VSS) and ``cluster-route-6`` (1.93% VDD, 1.95% VSS)
   * - The partition's 50% egress budget seemed to leave no room for the cluster's clock insertion of about 100 ps.
     - Medium as reported
     - No change: budgets count from the mean clock arrival, so insertion is not spent from them while the top's registers are balanced to the partition's latency.
     - flat timing across the hierarchy at every cluster port, both modes and corners (``make flat-timing`` and ``make cluster-b-flat-timing``), run records ``cluster-b-eco-3`` and ``signoff-all-1``. On cluster-b-eco-3 it missed hold at FF in func mode by 14.6 ps, because the top's registers lay 17.4 ps after the mean register arrival at FF. Since the top is levelled to the partitions' measured register latency, all four runs pass at both revisions in signoff-all-1 (hold at FF +6.0 ps, setup at SS +8.5 ps at 980 ps and +7.7 ps at 943 ps). With scan_en timed in shift mode, signoff-all-4 missed hold at FF in shift mode by 2.6 ps on a core scan input into the top's first scan flip-flop, since the flat run launches the scan inputs 16.9 ps earlier than the cluster's own timing; with a 15 ps hold target on those flip-flops in cluster A's last hold round, all four runs pass at both revisions in signoff-all-5 (shift mode at FF +6.1 ps at 980 ps and +5.1 ps at 943 ps)
   * - A valid frame with non-zero Ethernet padding, or a tunnel whose inner frame is padded, summed its padding into the UDP or TCP checksum and failed the exact length checks.
     - High
     - Each length field declares an end. A UDP range stops at its own, a TCP range at the enclosing IP datagram's, and a declared end may lie below the byte count or the enclosing end, so trailing bytes are padding.
     - partition ``test=padding,eop_controls``, random runs with padding
   * - The drop, zero-checksum, length-check and pseudo-header controls of a descriptor are needed at EOP, long after the table was read at SOP.
     - High as reported
     - No change: the context word holds descriptor bits 16 to 0 of every lane, which include all four controls.
     - partition ``test=padding,eop_controls``
   * - A fabric reset while a broadcast waits on a partition that still holds an earlier write could let the end of that broadcast complete a command written after the reset.
     - High as reported
     - No change: the core lowers its acknowledge only after it has seen the request low and takes a command only when no broadcast runs, so the new command is broadcast after the waiting one.
     - cluster ``test=fabric_reset``
   * - A core reset after a command has ended, while a partition still holds its write, discards the write without setting ``STATUS.error``.
     - High
     - ``bcast_busy`` stays 1 until every partition's ``cfg_held`` is low, so a core reset before then sets ``STATUS.error``.
     - cluster ``test=core_reset``, ``test=broadcast``
   * - The memories' typical views were timed at SS and FF with a 10% derate, though ASAP7 cells take 1.49 times as long at SS and 0.70 times at FF, so every memory read path was about 100 ps optimistic at SS.
     - Medium
     - Memory delays take 1.57 late and 0.66 early, and their setup and hold times 1.66 on both sides, from the cells' measured ratios with 5% OCV.
     - ``scripts/corner_ratios.py``, the partition's memory setup and hold at SS and FF, run records ``partition-route-3``, ``partition-route-4`` and ``partition-eco-2``
