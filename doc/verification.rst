Verification
============

Both levels are verified by simulation against the reference model
``model/pcv_model.sv``, which is written from :doc:`interface`. The partition
testbench ``tb/pcv_partition_tb.sv`` and the cluster testbench
``tb/pcv_cluster_tb.sv`` compare every output port with the model in every
cycle, and the cluster testbench checks every register access against the
register rules as well. ``tb/partition_runs.txt`` and ``tb/cluster_runs.txt``
list the runs of each testbench and what they contain. The model has a
self-test of its own, ``model/pcv_model_test.sv``, which is not part of
either run list.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines at 705f718
     - Lines now
     - Branches at 705f718
     - Branches now
   * - partition
     - 334 of 334
     - 334 of 334
     - 109 of 109
     - 109 of 109
   * - cluster
     - 519 of 523
     - 523 of 523
     - 193 of 196
     - 195 of 196

The cluster's new cases are a held ``CMD`` write and a ``COUNT`` read waiting
behind an earlier one, each met by a core reset. The branch that is left
selects the raw core reset in scan mode, which no functional run enters.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
a mutant counts as caught when some run fails. The figures below are those of
the default draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught at 705f718
     - Caught now
   * - partition
     - all
     - 28 of 30
     - 29 of 30
   * - partition
     - control
     - 20 of 20
     - 20 of 20
   * - cluster
     - all
     - 28 of 30
     - 29 of 30
   * - cluster
     - control
     - 19 of 20
     - 19 of 20

The former partition survivor on channel 52's beat index (bit 1 stuck at 1 in the
saturation compare of ``pcv_chan_flags``) fails ``test=long_packets``, where
every channel now carries an exact 255-beat packet and a padded oversize one.
The former cluster survivor in lane 2 of partition 1 (bit 16 of the oldest history
entry's accumulate source stuck at 1) fails ``test=lane_corners``, whose
fields with one checksum byte set now come at every gap both idle and
filled.

Three mutants of the draw survive. No run of the sign-off simulator can catch
them, for the reasons in the table, and they stay listed as survivors.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level
     - Mutant
     - Why no run shows it
   * - partition
     - ``rtl/pcv_lane.sv:83``, lane 2's ``b_base_s1``, bit 5 of the select
       index ``8*layer`` inverted
     - The inverted bit moves the byte select 32 bits down, out of the
       32-bit offset word. Yosys reads such a select as unknown, so the
       proof cannot replace the mutant. Verilator keeps only the five low
       bits of a select index into a 32-bit vector, so the mutated select
       picks the same byte as the RTL, and no run of a two-state testbench
       can tell them apart. A four-state simulation would show unknown flags
       on lane 2 wherever range B is used. The mutant is therefore not
       equivalent, only invisible to the sign-off simulator.
   * - cluster
     - ``rtl/pcv_cfg_chain.sv:51``, ``g_stage[5].data_q[29]`` stuck at 0
     - Row bit 29 lies above bit 24 of lane 0's slot and is reserved.
       Partition 5 writes it into its table and reads it back with the row,
       but each lane takes only bits 24 to 0 of its own slot, so the bit
       reaches no register and no port. The proof cuts the partition
       instance out, and its ``cfg_data`` pin then counts as an output, so
       the mutant is not replaced. It is equivalent at the cluster's ports.
   * - cluster
     - ``rtl/pcv_partition.sv:226`` in partition 4, ``valid[6]`` stuck at 1
       in ``next_history_valid``
     - The mutant makes every entry of the context-write history valid
       within three cycles of a reset, while the channel and sum of an entry
       written before the reset stay as they were. The accumulate select
       takes the newest valid entry of the beat's channel, after R4 to R6.
       Only a beat that continues an open packet uses the select, and a
       reset closes every channel, so that packet's SOP beat was taken after
       the reset. That beat, or a later one of the channel, is then still in
       R4 to R6, or sits in the history ahead of every entry from before the
       reset, or has been pushed out by three later writes, which push out
       the old entries as well. An SOP beat takes no earlier sum, and the sum
       of an orphan reaches no flag. No port changes.

Counter reads that meet a core reset
------------------------------------

A ``COUNT`` read whose wait states meet a core reset may end either way that
:doc:`interface` allows: with ERROR, or with OKAY and the count from before
the reset. Which of the two occurs depends on the phase of the fabric clock
against the core clock and on the moment of the reset. ``test=core_reset``
makes 64 pairs of back-to-back reads of a counter that stands still, started
at eight phases of the fabric clock and with the reset falling 0 to 9.8 ns
after the first address phase, and needs both outcomes.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` period
     - ERROR
     - OKAY with the count from before the reset
   * - 980 ps
     - 89
     - 39
   * - 943 ps
     - 88
     - 40

Both outcomes occur in each of the eight phases at both periods. Every
second read of a pair ends with ERROR.
Three files in ``tests/cases`` hold faults of the slave and the counter read, applied
with ``sed -f`` to a copy of the RTL. The run fails on each at both periods.
The earlier check, which required ERROR from one read, passed at both periods
on the first and failed on the second. It had no case of a held CMD write.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Earlier check
     - ``test=core_reset`` now
   * - ``count_read_copy_reset.sed``
     - a core reset clears the holding register, so a read that the slave
       ends on an acknowledge seen before the reset returns 0
     - passes
     - fails, OKAY reads return 0
   * - ``count_wait_no_reset_error.sed``
     - the slave keeps waiting through a core reset and returns a copy
       taken after it
     - fails
     - fails, OKAY reads return 0 after the release
   * - ``cmd_wait_no_reset_error.sed``
     - a held CMD write keeps waiting through a core reset and launches
       its command after it
     - no such case
     - fails, the held CMD write ends with OKAY

Core resets during a fabric reset
---------------------------------

A core reset that meets a command, a broadcast or a held row must set
``STATUS.error`` whatever the fabric side is doing. ``test=core_reset``
meets a broadcast stalled by held writes, and a write that partition 2 alone
still holds after its command has ended, each with a core reset that enters
one fabric cycle into a fabric reset of three cycles and outlasts it. A third
core reset enters and ends inside a fabric reset of 16 cycles. Each must
leave ``error`` at 1, and the held rows as the reset found them. A sweep then
writes a row that no traffic reads, so that the broadcast passes straight
down the column, and meets it with a core reset at each of 16 core edges
after the ``CMD`` write, during a fabric reset. Wherever the partitions are
left with different rows, ``error`` must be 1, and at least one broadcast
must be cut. Seven of the 16 are cut at 980 ps and at 943 ps.

``tests/cases/error_cleared_through_fabric_reset.sed`` clears ``error`` at
every edge of a fabric reset instead of its first. The run fails on it at
both periods, at the core reset inside the fabric reset.
