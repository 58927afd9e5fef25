Interface specification
=======================

similaun-pcv checks the IPv4, UDP, TCP and tunnel checksums and the length
fields of every packet that enters one switch cluster. The cluster,
``pcv_cluster``, holds eight copies of the hardened partition
``pcv_partition``. Each partition takes one 512-bit beat per ``core_clk``
cycle on its west edge and gives the same beat, with its check results, on
its east edge exactly ``LATENCY`` = 7 cycles later. There is no backpressure
anywhere, so every partition sustains one beat per cycle on any mix of
channels.

This document states what is seen at the ports and registers of both levels,
fully enough to verify the design from it. The internal organisation is in
:doc:`plan`.

Parameters
----------

The package ``pcv_pkg`` holds the parameters. The cluster instantiates the
partition with no override.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 3 (4 allowed)
     - checksum lanes per partition
   * - ``LATENCY``
     - 7
     - core cycles from ingress edge to egress edge
   * - ``DESC_WIDTH``
     - 128 / ``LANES``, rounded down (32 or 42)
     - width of one lane's slot in a table row
   * - ``PART_CHAINS``
     - 20
     - scan chains of one partition
   * - ``TOP_CHAINS``
     - 10
     - scan chains of the cluster's own logic
   * - ``PARTITIONS``
     - 8
     - partitions in a cluster

Five lanes are not allowed, because a 128-bit table row would leave 25 bits
per lane and a descriptor needs 25 defined bits plus room for growth. Three
lanes cover the outer IPv4 header, the outer UDP or TCP checksum and the
inner IPv4 header of a tunnel, with the three length checks. ``LANES`` was
set to 3 from the first synthesis (see :doc:`plan`).

Partition ports
---------------

All ports are synchronous to ``core_clk`` and sampled or driven on its rising
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is present
   * - ``in_sop``
     - in
     - 1
     - west
     - first beat of a packet
   * - ``in_eop``
     - in
     - 1
     - west
     - last beat of a packet (with ``in_sop`` for a one-beat packet)
   * - ``in_bytes``
     - in
     - 7
     - west
     - valid bytes in the beat, 1 to 64
   * - ``in_chan``
     - in
     - 6
     - west
     - channel
   * - ``in_data``
     - in
     - 512
     - west
     - packet byte k of the beat in bits 8k+7 to 8k
   * - ``in_state``
     - in
     - 8
     - west
     - parser state, used with ``in_sop``
   * - ``in_offset``
     - in
     - 32
     - west
     - layer offsets, layer i in bits 8i+7 to 8i, used with ``in_sop``
   * - ``out_valid``, ``out_sop``, ``out_eop``, ``out_bytes``, ``out_chan``, ``out_data``
     - out
     - as ``in_``
     - east
     - the beat, ``LATENCY`` cycles later
   * - ``out_csum_err``
     - out
     - ``LANES``
     - east
     - checksum error of each lane, on an EOP beat
   * - ``out_len_err``
     - out
     - ``LANES``
     - east
     - length error of each lane, on an EOP beat
   * - ``out_drop``
     - out
     - 1
     - east
     - the packet must be dropped, on an EOP beat
   * - ``cfg_req``
     - in
     - 1
     - north
     - table write request, four-phase
   * - ``cfg_addr``
     - in
     - 8
     - north
     - table row (parser state)
   * - ``cfg_data``
     - in
     - 128
     - north
     - table row contents
   * - ``cfg_ack``
     - out
     - 1
     - north
     - the write has been taken
   * - ``cfg_held``
     - out
     - 1
     - north
     - a taken write has not yet reached the table memory
   * - ``stat_valid``
     - out
     - 1
     - north
     - one pulse for each EOP beat leaving the egress
   * - ``stat_drop``
     - out
     - 1
     - north
     - that beat's ``out_drop``
   * - ``stat_len_err``
     - out
     - 1
     - north
     - OR of that beat's ``out_len_err``
   * - ``stat_csum_err``
     - out
     - ``LANES``
     - north
     - that beat's ``out_csum_err``
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - ``PART_CHAINS``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``PART_CHAINS``
     - north
     - scan chain outputs, 0 in the RTL

The layers are numbered 0 (outer L3), 1 (outer L4), 2 (inner L3) and
3 (inner L4). A layer offset is the packet position of the layer's first
byte. Packet position p is byte p mod 64 of the packet's beat p / 64, where
the SOP beat is beat 0.

Beats
-----

A beat with ``in_valid`` low is ignored. Every other beat leaves the egress
``LATENCY`` cycles after it was taken, with ``out_valid``, ``out_sop``,
``out_eop``, ``out_bytes``, ``out_chan`` and ``out_data`` equal to what was
taken. While ``out_valid`` is low, every other ``out_`` port holds the value
of the last beat that left. ``out_csum_err``, ``out_len_err`` and
``out_drop`` are 0 on a beat without EOP.

A channel is open from its SOP beat to its EOP beat. The beats of the
channels may interleave in any order.

* A beat with SOP opens a new packet on its channel, whether or not the
  channel was open. A packet left without its EOP gets no verdict.
* A beat without SOP on an open channel continues that channel's packet.
* A beat without SOP on a channel that is not open is an orphan. It leaves
  the egress unchanged with every flag 0, except that ``out_drop`` is 1 if it
  carries EOP.
* ``in_bytes`` is used only on an EOP beat; any other beat counts 64 bytes.
  A value of 0 or above 64 on an EOP beat counts as 64. ``out_bytes``
  always repeats ``in_bytes``.

The beat index of a packet's beat is 0 for the SOP beat and counts up by one
for each later beat of the packet, up to 255, where it stays. The packet's
byte count is ``64 * I + B``, where I is the EOP beat's index and B its byte
count as above. A packet whose EOP beat has index 255 is oversize.
The ``csum_err`` results of an oversize packet are undefined, and so is
``out_drop`` unless a drop lane has a length error.

Program table
-------------

The table has 256 rows of 128 bits, indexed by the parser state. Row r
applies to every packet whose SOP beat carries ``in_state`` = r. Lane l uses
bits ``l*DESC_WIDTH + 24`` down to ``l*DESC_WIDTH`` of the row, its
descriptor. Bits above bit 24 of a slot, and bits ``LANES*DESC_WIDTH`` and
up, are reserved and should be written 0. The partition stores a reserved bit
with its row but never uses it, so no verdict depends on the reserved bits of
a row, whatever they hold. The table is not initialised by reset, so software
writes every row that a parser state can reach.

.. list-table:: Lane descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``a_layer``
     - range A starts at this layer's offset (``A_start``)
   * - 3:2
     - ``a_end``
     - 0: no range A and no checksum check; 1: fixed length; 2: ends at a layer's offset; 3: ends at the end of the packet
   * - 7:4
     - ``a_param``
     - ``a_end`` = 1: length in units of 4 bytes; ``a_end`` = 2: the end layer in bits 5:4
   * - 9:8
     - ``b_kind``
     - range B: 0 none; 1 IPv4 addresses; 2 IPv6 addresses; 3 none
   * - 11:10
     - ``b_layer``
     - the layer whose addresses range B holds
   * - 13:12
     - ``len_kind``
     - 0 none; 1 IPv4 total length; 2 UDP length; 3 IPv6 payload length
   * - 14
     - ``zero_none``
     - a zero checksum field means that no checksum is present
   * - 15
     - ``drop``
     - a failure of this lane drops the packet
   * - 16
     - ``ph_len``
     - the length of range A is added to the sum
   * - 24:17
     - ``ph_proto``
     - a protocol number added to the sum (0 adds nothing)

Positions are computed from the SOP beat's offsets, with ``off[i]`` the
offset of layer i:

.. list-table::
   :header-rows: 1

   * - Item
     - Position
   * - ``A_start``
     - ``off[a_layer]``
   * - ``A_end``, ``a_end`` = 1
     - ``A_start + 4 * a_param``
   * - ``A_end``, ``a_end`` = 2
     - ``off[a_param[1:0]]``
   * - ``A_end``, ``a_end`` = 3
     - the declared end ``D[t]`` of the lane's trim lane t where that is
       known (see below), else the packet's byte count
   * - range B, ``b_kind`` = 1
     - ``off[b_layer] + 12`` up to, not including, ``off[b_layer] + 20``
   * - range B, ``b_kind`` = 2
     - ``off[b_layer] + 8`` up to, not including, ``off[b_layer] + 40``
   * - length field, ``len_kind`` = 1
     - bytes ``A_start + 2`` (high) and ``A_start + 3`` (low)
   * - length field, ``len_kind`` = 2 or 3
     - bytes ``A_start + 4`` (high) and ``A_start + 5`` (low)
   * - checksum field
     - bytes ``A_start + 6`` (high) and ``A_start + 7`` (low)

Range A holds the positions p with ``A_start <= p < A_end`` and ``a_end``
not 0. A range whose end is not above its start is empty. Every sum is
taken over packet bytes only, so positions at or beyond the byte count add
nothing, and a field byte beyond the byte count is not captured.

Declared ends and padding
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet may carry bytes after the end that its length fields declare, such
as the padding of a short Ethernet frame or of an inner frame in a tunnel.
These bytes belong to no checksum range and fail no length check.

* A lane with ``len_kind`` not 0 has the declared end
  ``D[l] = A_start + F + E``, with F the 16-bit length field and E as in the
  length check below (a 17-bit sum, not reduced modulo 65536). ``D[l]`` is
  known at a beat when both bytes of the length field lie in that beat or an
  earlier beat of the packet, and within the byte count.
* Lane l's enclosing lane is the highest-numbered lane k below l with
  ``len_kind`` not 0 and ``A_start`` of lane k below ``A_start`` of lane l. A
  lane may have none. Lanes are therefore assigned from the outer layers to
  the inner ones (outer IPv4 header, outer UDP or TCP, inner IPv4 header,
  inner UDP or TCP).
* Lane l's trim lane t is l itself when its ``len_kind`` is not 0, else its
  enclosing lane, if any.
* With ``a_end`` = 3, a byte at position p of beat j lies in range A only if
  ``D[t]`` is not known at beat j, or p is below ``D[t]``. The length of
  range A, for ``ph_len``, is ``D[t] - A_start`` if ``D[t]`` is known at the
  EOP beat, else the byte count minus ``A_start``, in both cases modulo
  65536.

A UDP lane thus sums up to the end given by its own length field, and a TCP
lane, which has no length field, up to the end of the enclosing IP datagram.
A field trims the bytes of its own beat and of later beats only, so a byte
at or past ``D[t]`` in an earlier beat is summed. That happens only when a
declared length is shorter than the header that holds it.

Verdict
-------

A ones' complement sum of 16-bit terms is 0 if every term is 0, and
otherwise the value in 1 to 0xFFFF that is congruent to the integer sum of
the terms modulo 0xFFFF. Every packet-aligned word is a term: word w of a
packet holds the bytes at positions 2w (high) and 2w+1 (low), each replaced
by 0 unless the lane's mask holds it. Lane l's mask holds the packet bytes in
range A or range B (a byte in both counts once).

On a packet's EOP beat each lane computes, with ``S`` the ones' complement
sum of the lane's masked words over the whole packet:

* ``P`` = ``ph_proto``, zero-extended to 16 bits.
* ``L`` = ``(A_end - A_start) mod 65536`` if ``ph_len`` is 1, else 0.
* If ``A_start`` is odd, ``P`` and ``L`` are byte-swapped (a range that
  starts at an odd position gives a byte-swapped sum of packet-aligned
  words).
* ``T`` = the ones' complement sum of ``S``, ``P`` and ``L``.
* ``csum_err`` is 1 when ``a_end`` is not 0, ``T`` is not 0xFFFF, and not
  both of these hold: ``zero_none`` is 1, and both checksum field bytes lie
  within the packet and are 0.
* ``len_err`` is 1 when ``len_kind`` is not 0 and any of these holds: a
  length field byte lies beyond the byte count; the packet is oversize;
  ``D[l] = A_start + F + E`` is above the byte count, where F is the 16-bit
  length field and E is 40 for ``len_kind`` = 3 and 0 otherwise; lane l has
  an enclosing lane k whose ``D[k]`` is known at the EOP beat, and
  ``D[l]`` is above ``D[k]``.

``out_csum_err[l]`` and ``out_len_err[l]`` give lane l's results.
``out_drop`` is 1 when some lane with ``drop`` = 1 has either error, or the
beat is an orphan with EOP.

Each length is checked against the byte count and against the length of
the layer that encloses it, so the outer IP length must fit the packet, the
UDP length the outer IP datagram and the inner IP length the UDP datagram.
A declared end below the byte count or below its enclosing end is allowed,
and the bytes after it are padding.

Since offsets are below 256, every position above lies below 316, except
the end of a range A with ``a_end`` = 3 and the declared ends.

Table writes
------------

A table write is a four-phase handshake on ``cfg_req`` and ``cfg_ack``.
The requester holds ``cfg_addr`` and ``cfg_data`` stable while ``cfg_req``
is high.

1. The partition takes the write at the first rising edge at which
   ``cfg_req`` is 1, ``cfg_ack`` is 0, ``cfg_held`` is 0 and the partition is
   out of reset. ``cfg_ack`` and ``cfg_held`` rise at that edge.
2. ``cfg_ack`` falls at the first edge at which ``cfg_req`` is sampled 0.
3. ``cfg_held`` falls at the edge at which the held write enters the table
   memory. That is the first edge after the take at which the beat taken at
   the edge before is not an SOP beat, or is one whose ``in_state`` equals
   the held row. (The table is read for an SOP beat one edge after the beat
   is taken.)

A write taken at edge e is seen by every SOP beat taken at edge e or later;
a beat taken at an earlier edge sees the old row. A second write is taken
only after ``cfg_held`` has fallen.

Reset
-----

``core_rst_n`` is sampled at each rising edge. While it is sampled 0, the
partition takes no beat and no table write. At each edge at which it is
sampled 0, every channel closes, ``cfg_ack``, ``cfg_held``, every
``stat_`` output, ``out_valid``, ``out_sop``, ``out_eop``, ``out_csum_err``,
``out_len_err`` and ``out_drop`` fall, a held write is discarded, and the
beats in flight are lost, so no beat leaves from that edge until a new beat
has passed the pipeline. ``out_bytes``, ``out_chan`` and ``out_data`` keep
their values through a reset, and are undefined from power-up until the
first beat leaves. The first beat taken
after a reset is the one presented at the first edge at which
``core_rst_n`` is sampled 1. The table keeps its contents.

Cluster ports
-------------

The cluster's ``in_`` and ``out_`` ports are the partition's, eight times
wider: partition p uses slice p of each (``in_data[512*p+511 : 512*p]``,
``out_csum_err[LANES*p+LANES-1 : LANES*p]``). Each slice behaves exactly as
the partition's ports above, with the same latency.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion and release
   * - ``fabric_clk``
     - in
     - 1
     - AHB-Lite clock, asynchronous to ``core_clk``. In functional operation the ``core_clk`` period must be at most half the ``fabric_clk`` period.
   * - ``fabric_rst_n``
     - in
     - 1
     - AHB-Lite HRESETn, synchronous to ``fabric_clk``, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: the core reset bypasses its synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 * ``PART_CHAINS`` + ``TOP_CHAINS`` = 170
     - chains 20p to 20p+19 are partition p's; 160 to 169 the cluster's own

``scan_en`` and ``scan_mode`` are 0 in functional operation.

Registers
---------

The slave takes word accesses (``ahb_hsize`` = 2, address bits 1:0 zero).
Addresses are byte addresses within the 4 KiB window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000 to 0x00C
     - ``DESC0`` to ``DESC3``
     - RW
     - the staged table row, ``DESCn`` holding bits 32n+31 to 32n; reset 0
   * - 0x010
     - ``CMD``
     - RW
     - bits 7:0: the table row; a write starts a broadcast of the staged row to that row of every partition; reads the last row written; bits 31:8 read 0; reset 0
   * - 0x014
     - ``STATUS``
     - RW
     - see below; only bit 2 is writable (write 1 to clear), other bits ignore writes
   * - 0x100 + 0x20 p + 4 c
     - ``COUNT``
     - RO
     - partition p's counter c: c = 0 dropped packets, 1 packets with a length error, 2 + l packets with a checksum error on lane l

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``cmd_busy``
     - a command has not yet been taken by the core, or its handshake has not yet returned to idle, or a fabric reset ended less than three fabric cycles ago
   * - 1
     - ``bcast_busy``
     - the core is broadcasting a row, or a partition holds a broadcast row that has not yet reached its table
   * - 2
     - ``error``
     - a core reset met a command, a broadcast or a held row; sticky, cleared by writing 1 and at the first edge of a fabric reset; undefined after power-up until it is first cleared
   * - 3
     - ``core_reset``
     - the core domain is in reset
   * - 15:8
     - ``held``
     - bit p: partition p holds a write that has not reached its table
   * - 31:16, 7:4
     -
     - read 0

Every other address, every access of another size or alignment, and every
write to a ``COUNT`` register get an ERROR response (two cycles, with
``ahb_hreadyout`` low in the first) and change nothing. A ``COUNT`` read,
and a ``DESCn`` or ``CMD`` write while ``cmd_busy`` is 1, hold wait states.
Every other access completes without them, and an access refused for its
address, size, alignment or direction gets its ERROR response at once. ``STATUS`` bits 1,
3 and 15:8, and the fall of bit 0, follow core-domain state through
synchronizers, so they lag the core by up to three fabric cycles.

Outside the last cycle of a read data phase that ends with OKAY,
``ahb_hrdata`` is 0. ``ahb_hresp`` is 0 except during an ERROR response.
``ahb_hreadyout`` is 1 when no transfer is in its data phase.

Commands and broadcasts
-----------------------

A write to ``DESCn`` or ``CMD`` while ``cmd_busy`` is 1 is held with wait
states until ``cmd_busy`` falls, and then completes. A write to ``CMD``
completes with OKAY when the command is launched. A transfer whose address
phase is in that last cycle of the write's data phase already sees
``cmd_busy`` at 1. The core takes the command, with the staged row, as soon as no
broadcast is running, and copies it into its own registers, so that the
staging registers may be written again once ``cmd_busy`` falls.

A broadcast is one four-phase handshake that reaches partition 7 first and
each partition to its south one core cycle later. It ends when every
partition has acknowledged and released. A command
written while a broadcast runs is taken when that broadcast ends, even if a
partition still holds the row, since each partition takes the next write
only after its held write has reached its table. The command stays in
progress, with ``bcast_busy`` at 1, until every partition has written the row
into its table. Commands are taken and broadcast in the order written. A
started broadcast always finishes, whatever the fabric side does. A packet
whose SOP beat a partition takes at or after the edge at which its
``cfg_ack`` rose uses the new row.

A held write reaches the table only in a cycle without an SOP read of
another row. While a partition takes such a beat in every cycle, the next
broadcast waits, and so does a ``DESCn`` or ``CMD`` write made while
``cmd_busy`` is 1, with wait states on the bus.

Counter reads
-------------

A ``COUNT`` read holds wait states while the core copies the counter into a
holding register and returns it. The copy is taken at one core edge and
gives the counter's value before any increment at that edge. Each counter
is 32 bits wide, wraps, and counts the partition's ``stat_`` events
(a packet with drop, with any length error, with a checksum error on lane
l). An event is in every copy taken six or more core edges after the edge at
which its EOP beat leaves the egress. A read ends by returning the copy, so two reads of a counter
that is not counting return the same value.

Resets of the cluster
---------------------

``core_rst_n`` is synchronized in the cluster and reaches every partition
through the same number of registers. The first beat that a partition takes
after ``core_rst_n`` rises at the port is the one presented at the fourth
rising edge of ``core_clk`` after the release, or at the fifth if the
release falls within the synchronizer's setup and hold window. Beats before
it are ignored. A core reset clears the counters, the broadcast engine and
the core side of both crossings, and each partition as stated above. The
table of each partition then holds the old or the new row of a broadcast
that was running, until software writes the row again.

``fabric_rst_n`` is sampled at each rising edge of ``fabric_clk``. The
slave leaves reset at the first edge at which it is sampled 1, so a
transfer whose address phase is at that edge is taken. A fabric reset
clears ``error`` at its first edge, the fabric side of both crossings at
once, and the staging registers and ``CMD`` three fabric cycles later. It
does not touch the core domain: the counters keep counting and a started
broadcast finishes. A command that was launched but not yet taken is either dropped or
taken whole with the row staged before the reset. After a fabric reset,
``cmd_busy`` stays 1 for at least three fabric cycles and until the core has
lowered its acknowledge of any earlier command, so that an old acknowledge
never completes a new command. The core lowers its acknowledge only after it
has seen the request low, and a command launched after the reset is taken
only when the running broadcast has ended, so commands keep their order
across a fabric reset. ``DESCn`` and ``CMD`` read 0 while those
three cycles run, and the writes and ``COUNT`` reads that arrive then wait.
``STATUS`` bits 1, 3 and 15:8 read 0 in reads whose address phase is at
the first or second edge after the reset.

``core_rst_n`` must stay low for at least four fabric cycles, so that the
fabric side sees every core reset. A ``CMD`` write or a ``COUNT`` read that
finds ``core_reset`` set, or during whose wait states the core enters reset,
ends with an ERROR response and changes nothing. The slave sees the core
enter reset only as ``core_reset`` shows it, through a synchronizer. A
``COUNT`` read whose copy the core took before it entered reset, and whose
acknowledge reached the slave before ``core_reset`` rose, therefore ends with
OKAY and returns that copy. A command launched but not yet taken when the
core enters reset is dropped, and ``cmd_busy`` then falls without waiting
for the core to leave reset. A ``CMD`` write that ends with OKAY after the
core has entered reset, but before ``core_reset`` shows it, is dropped and
sets ``error``.

If the core enters reset while a command, a broadcast or a held row is in
progress (``cmd_busy`` or ``bcast_busy`` at 1), ``error`` is set, whatever
the fabric side is doing. This includes a command that has ended while a
partition still holds its row, because the reset discards the held write
and that partition keeps the old row. A fabric reset clears ``error``. A
core reset that enters after the fabric reset began, and meets a command, a
broadcast or a held row, sets ``error``, which reads 1 once the fabric side
has left reset. If ``core_rst_n`` falls less than six fabric cycles before
the first edge at which ``fabric_rst_n`` is sampled 0, ``error`` may read
either value after the fabric reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and an SOP read of the same row at the same edge
     - the beat sees the new row if the write was taken at that edge or earlier
   * - Two table writes back to back
     - the second waits for ``cfg_held`` to fall; only it can wait
   * - Beats of one channel back to back, or at any gap
     - each beat continues the sum of the one before it; no stall
   * - SOP on an open channel
     - a new packet; the old one gets no verdict
   * - ``CMD`` write during a broadcast
     - wait states only if ``cmd_busy``; the command runs after the broadcast
   * - ``DESCn`` write while a command waits to be taken
     - wait states until it is taken; the taken command keeps the old row
   * - ``COUNT`` read while the counter counts
     - the value before the count at the copy edge
   * - ``COUNT`` read whose wait states meet a core reset
     - ERROR, or OKAY with the counter's value before the reset if the copy's acknowledge reached the slave first
   * - Fabric reset during a broadcast
     - the broadcast finishes; the next command waits for the old acknowledge to fall and is taken after the broadcast
   * - Core reset during a broadcast
     - ``error`` set; each partition holds the old or the new row
   * - Core reset while a partition holds the row of an ended broadcast
     - ``error`` set; that partition keeps the old row
   * - Core reset that enters during a fabric reset and meets a command, a broadcast or a held row
     - ``error`` reads 1 once the fabric side has left reset; each partition holds the old or the new row
   * - Core reset that meets a command, a broadcast or a held row, with ``core_rst_n`` falling less than six fabric cycles before a fabric reset begins
     - ``error`` reads 0 or 1 after the fabric reset
