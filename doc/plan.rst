Design plan
===========

similaun-pcv is the ingress checksum and length validator cluster of a
25.6 Tb/s switch. A cluster, ``pcv_cluster``, is eight copies of the hardened
partition ``pcv_partition`` and a top level that holds the AHB-Lite slave,
the table-write broadcast, the drop counters and the port buffers. Revision A
is signed off at 1.02 GHz (``core_clk`` at 980 ps). Revision B is made from
revision A's routed database by timing ECO and runs at 1.06 GHz (943 ps).
What is seen at the ports and registers is specified in :doc:`interface`.
This document gives the organisation behind it, with the floorplan,
clocking, power and the sizes and margins that follow from them.

Partition pipeline
------------------

A beat taken at core edge n sits in register bank R0 from edge n, in Rk from
edge n+k, and leaves from R7, the egress bank, at edge n+7. Every bank that
carries the 528-bit beat has its own clock gate, enabled by the valid bit of
the bank before it, so that an idle cycle costs no clock power and the
egress ports hold their last beat.

.. list-table::
   :header-rows: 1

   * - Bank
     - Work that ends in it
   * - R0
     - ingress registers against the west edge
   * - R1
     - table read for an SOP beat (row ``in_state``), context read of every lane (word ``in_chan``), channel flag and beat index update
   * - R2
     - range state: from the table and the offsets on SOP, else from the newest beat of the channel in R2 to R6, else from the context; the positions of the ranges and fields
   * - R3
     - captured field bytes, byte count, and the field state of an older beat of the channel
   * - R4
     - field state and declared end of each lane, and the byte limits of ranges A and B and of the valid bytes, with range A cut by its trim lane
   * - R5
     - masked words into the first carry-save levels of each lane's tree, length checks and the pseudo-header length
   * - R6
     - end of each tree together with the previous sum of the channel, and an end-around-carry add; the context write follows at the next edge
   * - R7
     - egress registers with the EOP verdict

The memories are clocked at edge n+1 from the R0 address, so their outputs
stand in for R1 and the work of R2 starts from them. ``LATENCY`` may grow to
at most 10 if a stage cannot be closed; each added bank costs about 530
flip-flops.

Ones' complement arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since 2^16 is 1 modulo 0xFFFF, the carry out of bit 15 of any adder in a
checksum tree is added back at bit 0. Each lane's tree is a carry-save tree
whose carry vectors rotate by one bit, so every level stays 16 bits wide, and
it ends in one end-around-carry adder. A nonzero set of terms never reduces
to zero in such a tree, so the result is the canonical sum that
:doc:`interface` defines. The pseudo-header protocol term enters the tree of an SOP beat as a 33rd
word, and the previous sum of the channel enters its last carry-save level,
so that one end-around-carry adder gives the running sum. The length term
depends on the byte count and is added in the verdict.

Channel context and forwarding
------------------------------

Each lane has a ``fakeregfile_64x64`` with one 64-bit word per channel.
Every valid beat writes its channel's word of every lane from R6, one edge
after it enters R6. A word of a channel that is not open is never used, so
orphans write freely.

.. list-table:: Context word of lane l
   :header-rows: 1

   * - Bits
     - Contents
   * - 15:0
     - running sum
   * - 31:16
     - captured length field
   * - 32, 33
     - length field high and low byte taken
   * - 34, 35
     - checksum field high and low byte taken and zero
   * - 52:36
     - descriptor bits 16:0 of the lane, fixed at SOP
   * - 63:53
     - the lane's share of the four layer offsets (8 bits each with four lanes)

The descriptor's protocol number is used only by the SOP beat, so it is not
stored. Together the words of all lanes hold 256 bits for each channel, of
which the offsets take 32, the descriptors 68 and the running state 144.

The context is read once for each beat, at edge n+1, and written from R6,
so the read cannot see the writes of the five older beats still in flight.
The memory wrapper passes a write straight through to a read of the same
word at the same edge, so the beat six ahead is seen. The state of the newer
beats is forwarded in three places:

* The range state (offsets and descriptors) is fixed at SOP. A beat takes it
  from the newest valid beat of its channel in R2 to R6, else from the
  context. The positions of the length and checksum fields belong to it, so
  a field in the beat right after the SOP is captured.
* The length field state (the captured bytes and their taken flags) is
  merged in s3, because a declared end cuts range A from the beat that
  completes its field. A beat takes it from R4 when the newest beat of its
  channel is one ahead. For an older beat, s2 picks it from R4, R5, R6, the
  newest history entry or the context word, by the distance that the range
  select has found, and registers it in R3.
* The running sum and the checksum zero flags are added in s5. A beat takes
  them from R6 when the newest beat of its channel is one ahead. For an older
  beat, s4 picks them from R6, the last three context writes or the context
  word read at edge n+1 and carried along, by a match computed in s3.

Each beat also carries in R4 to R6 and in the newest history entry the cut
of the channel's next beat, the number of its bytes below the declared end
(0 to 64). The next beat thus applies an earlier field without an adder. The
cut is not stored in the context word, and a beat that finds its field state
there computes the cut in s2.

The accumulate loop therefore runs only from R6 through a 2:1 select, one
carry-save level and a 16-bit end-around-carry adder back to R6, and the
field loop from R4 through a 2:1 select back to R4. The memory is outside
both. Beats of one channel never stall.

Three terms pass between lanes, and each starts from a register. The
enclosing lane of every lane is found in s2 from the lanes' ``A_start`` and
``len_kind`` and registered in R3 and R4. In s3 a lane whose range A runs to
the packet end, and which has no length field of its own, takes the cut of
its enclosing lane. In s4 each lane compares its declared end with that of
its enclosing lane, and a lane without a length field takes its enclosing
lane's end for the pseudo-header length.

A 64-entry flip-flop array holds each channel's open flag and beat index.
It is read and written in the R0 to R1 step, so its loop is one cycle, and
its open flags are the only context that ``core_rst_n`` clears.

Table writes
------------

The table is single-port and is read only for an SOP beat. A partition takes
a write into a holding register of 136 bits and acknowledges at once, so
the broadcast of one write never waits for an idle read slot. An SOP beat
whose state equals the held row takes the held descriptor instead of the
memory, and the held write enters the memory in the first cycle without a
read, or with a read of the same row. A second write waits until the held
one has entered the memory, so one-beat traffic that reads another row in
every cycle holds it, and every later command of the cluster, for as long
as that traffic lasts. The specification puts table writes into idle read
slots, so this wait is allowed, and :doc:`interface` states it.

Sizes
-----

The sizes below are the plan's estimates at four lanes. Measured counts are
in ``runs/`` and in the README.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - beat banks R0 to R7
     - 8 x 528 = 4,224 flip-flops
   * - channel flags
     - 64 x 9 = 576 flip-flops
   * - range state in R2 to R6 and positions
     - about 800 flip-flops
   * - accumulate state, history, carried context
     - about 900 flip-flops
   * - checksum trees
     - about 11,000 cells
   * - port buffers and memory hold buffers
     - about 3,300 cells
   * - partition in all
     - about 25,000 placed cells, 4,700 um2
   * - cluster top
     - about 15,000 placed cells: 9,200 port buffers, 1,536 counter flip-flops, about 1,100 flip-flops of ``cfg_`` registers

A lane's descriptor needs 25 bits. A row of 128 bits gives 32 bits a lane at
four lanes and 42 at three, but only 25 at five, which leaves no room for
any later field. ``LANES`` is therefore 3 or 4, set from the first synthesis
to come nearest 25,000 placed cells.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle 1.5 times as wide (east to west) as it is high,
at 52% utilization counted as standard-cell and macro area over core area
on the placed design. With 4,700 um2 of cells and 2,341 um2 of memories
(one 16.72 x 84 um table and four 8.36 x 28 um context memories), the core
is 7,041 / 0.52 = 13,540 um2, that is about 142.5 by 95 um. The outline is
fixed at RTL freeze from the measured cell area.

The RTL was frozen at commit 6e1beb1, at three lanes. Its synthesized
netlist holds 6,019 um2 of cells with the scan flip-flops, and three lanes
need only three context memories (2,107 um2 of memories in all). With 3%
allowed for port buffers, ties and taps, the core is 155.79 by 103.14 um and
the die 157.95 by 105.30 um, 1.5 to 1. The placed partition measured 51.7%
utilization (:doc:`../runs/partition-route-4`).

* Ingress pins are on the west edge on M4 and M6 in word order, with R0
  against them. Egress pins are on the east edge in the same order, with R7.
  The 568 ingress pins need one track in four of M4 and M6 along 95 um.
* ``cfg_``, ``stat_``, scan, clock and reset pins are on the north edge on
  M5.
* The table memory is 84 um high, so it cannot leave a routing gap beside it
  in a 95 um core. It stands upright against the west edge, mirrored so that
  its M4 pins face east, just inside the R0 strip. The beat crosses it once,
  from R0 to R1, on M6 above its M1 to M4 obstruction: about 570 nets on
  roughly 1,150 free M6 tracks.
* The four context memories stand upright in two pairs along the south edge,
  under the R1 and R6 logic. The two memories of a pair face each other
  across one common pin channel of about 10 um, which holds only their
  buffers and hold buffers, and their other sides keep a small halo.
* The trees fill the middle, sliced by word in pin order, lanes interleaved.

Cluster
~~~~~~~

The cluster stacks the eight partitions in one column, partition 0 at the
south, all at orientation R0, with their ingress pins to the west, their
egress pins to the east and their ``cfg_``, ``stat_``, scan, clock and reset
pins to the north. A partition's origin lies on the site grid and on the M4
and M5 tracks, so the column's pitch is a multiple of 2.16 um, which leaves
channels of 11.88 um beside a 104.76 um partition (the specification allows
12 um). The partition's M6 pins are then 16 nm off the cluster's M6 tracks.
The west and east edges of every partition lie 6 um inside the core edges,
in strips that hold the port buffers, each on the row at its port's
height. Each ingress and egress port stands at the height and on the layer of
the partition pin that it feeds, so every bit runs straight through its
strip. A 40 um strip along the north edge holds the AHB-Lite slave, the
crossings, the broadcast engine and the counters. At 20 um the counters and
the counter read spilled into the channel below it, where global route
overflowed (:doc:`../runs/cluster-grt-1`). ``core_clk`` is at the middle of
the north edge. The ``cfg_`` and ``stat_`` buses run vertically on M7 over
the partitions and are registered in each channel, so no wire spans more
than one partition in a cycle.

The ``cfg_held`` flags are the exception. Each passes a single top register
on its way to ``STATUS.busy`` in the north strip, so the way from a southern
partition is split into two stages of several partitions each. Ahead of the
register lies the partition's output arc (507 ps at SS), and behind it only
the register's clock-to-output and the busy logic (about 200 ps), which
together differ by about two and a half channel hops of 120 ps at SS. The
placement stage fixes each flag register in the channel that leaves both
stages the same margin: the flags of partitions 0 and 1 two channels north
of their own, those of partitions 2 and 3 one channel north, and the others
in the channel above their partition. The placer alone had put the flag
of partition 1 five channels north, 61.5 ps short of setup at SS after the
clock levelling (:doc:`../runs/cluster-route-9`).

The global router counts the top routing layer as blocked over a block that
obstructs the layer below it, so the cluster names M8 as its top layer with
no capacity. M7 then stays open over the partitions and no signal reaches M8.

The scan chains that pass through the partitions run from the north edge to
partitions as far as the south end, and the configuration chain reaches
partition 0 from the north strip. Under the transition limit of the
constraints, repair on the global routes puts repeaters on those nets in the
strips and channels. A repeater in the first site of a strip row lies
0.65 um from the partition's edge, and the router can reach its pin only
with a wire end inside the partition's obstruction. The route stage
therefore moves the cells of a net that is left with a violation 2 um clear
of the partition before it routes that net again.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Domain
   * - ``core_clk``
     - 980 ps (A), 943 ps (B)
     - 10,000 ps
     - partitions, broadcast engine, counters, core side of the crossings
   * - ``fabric_clk``
     - 2,000 ps
     - 10,000 ps
     - AHB-Lite slave, staging registers, fabric side of the crossings

The clocks are asynchronous. Every crossing is a two-flop synchronizer
(``pcv_sync``) of a request, an acknowledge or a status level, or data held
stable while a synchronized request or acknowledge qualifies it. The
constraints bound each crossing to one period of the receiving clock and
remove only its hold check.

Inside the partition the clock tree drives the eight bank clock gates, the
flag array and the memories' clock pins from the register tree, so the
memories are clocked with the flip-flops that feed them. In the cluster the
core clock enters on the north edge and runs as a trunk, with one repeater
in each channel, down to the channel above partition 3. The top's register
tree and the partition branches start there. The branches go to the
channels above partitions 1 and 5, each of which drives four partitions at
the same offsets, so that the two halves mirror each other and the eight
partition clock pins see equal insertion. A branch to a partition whose
pin lies one channel away from its driver crosses the partition between
them straight up or down on M7, in the column of the pin, so that every
such crossing has the same wire. The top's own registers are
balanced to the partition pins plus the partition's own latency. The tree
stages take that latency midway between the minimum and maximum clock paths
of the timing view. The levelling on the routed cluster takes the mean clock
latency of the partition's registers, measured on the routed partition at SS
and FF (152.0 and 246.6 ps at revision A), because the view's midpoint lay
12.8 ps after it at FF and left the top's registers late against the
partitions' (:doc:`../runs/cluster-b-eco-3`).
``fabric_clk`` is distributed only in the north strip. Port budgets count from the mean
clock arrival at the registers, so the cluster's insertion delay is not
spent from them as long as that balance holds.

Timed through the partitions' views, the cluster's ECO stages would miss two
terms that flat timing counts. ``write_timing_model`` drops the derates,
which take up to 21.1 ps of hold at FF and 22.1 ps of setup at SS from the
paths of ``in_valid``, so the view widens each input's checks by that
input's own loss. And the port budgets count from the mean arrival at the
top's own registers, while the flat netlist's mean takes in the partitions'
registers as well: the hold stages add that distance to the clock
uncertainty of every partition clock pin, at FF for hold and at SS for
setup, less the 8 ps guard band that the flow constraints already give the
ingress and scan inputs on the hold side (:doc:`../runs/cluster-route-7`).

The top's register tree mirrors the partition branches: a driver in the
channel above partition 1 serves the channels of the southern half, and one
above partition 5 the northern half. Each channel's registers hang from a
region buffer, and a region two channels from its driver is reached through
a relay in the channel between, so that no net of the register tree spans
more than one partition. The direct net of 230 um to the north strip had
342.9 ps of slew at SS at its region buffer, against the limit of 320 ps
(:doc:`../runs/cluster-route-3`).

The tree is levelled three times: at the tree stage on placement estimates,
at global route, and on the routed cluster's extraction. Each levelling adds
delay buffers ahead of the early partition leaves and register groups until
every point lies near the latest one, a point's time being the mean of its
slow and fast arrivals. The extraction read the tree 25 to 125 ps later than
the global routes did, and unevenly, since the long M5 hops in the east strip
carried about 40% more capacitance than the estimate: after levelling on the
global routes alone the registers lay 113.8 ps apart at FF, and the partition
pins 49.0 ps (:doc:`../runs/cluster-route-3`). A net whose pins change loses
its extracted parasitics, so the last levelling counts from the times before
its edits, and reads the delay of each new chain through the chain's own
short nets.

Clock-pin slew is bounded at 60 ps at TT on every clock pin: the registers',
the clock gates', the memories' and, in the cluster, the partitions'
``core_clk`` pins. Sign-off bounds the register clock pins alone. The tree
stages set no clock slew of their own and build to the cells' 320 ps
transition limit, so the bound is the one that the ECO stages on the routed
database repair to (``eco_clock_slew_limit`` in ``flow/partition/eco.tcl``,
``clock_slew_limit`` in ``flow/cluster/eco_slew.tcl``). ``make clock-report``
checks it on the final database of each level and revision
(:doc:`../runs/clock-slew-1`).

Resets
------

``fabric_rst_n`` is the AHB-Lite HRESETn, released synchronously by the
system, so it is used directly as a synchronous reset. ``core_rst_n`` is
asynchronous at the cluster port. Since ASAP7's scan flip-flops have no
asynchronous reset, it is synchronized by two flip-flops and then passes one
distribution register for each partition and one for the top's own logic,
all alike, so every partition leaves reset at the same edge. In scan mode the
synchronizer is bypassed so that test controls the reset.

Budgets
-------

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Every
mode is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with 5% OCV derates
on cells and nets.

ASAP7's standard cells limit transitions to 320 ps at every corner. The
partition's timing views carry no transition limit on their pins and time
them with scalar checks, so the cluster's constraints set 320 ps on the whole
design. Without it nothing limited the long scan and configuration nets into
the partitions: on the extraction of cluster-route-3, 101 partition scan
inputs and 10 ``cfg_data`` pins of partition 0 lay over 320 ps at SS, the
worst at 4.9 ns, and sign-off, which reads the Liberty limits, passed them.

.. list-table::
   :header-rows: 1

   * - Path
     - Cluster port (specification)
     - Partition pin (derived)
   * - ingress input delay
     - 40% of ``core_clk``, 392 ps
     - 45%, 441 ps
   * - egress output delay
     - 45% of ``core_clk``, 441 ps
     - 50%, 490 ps
   * - ``cfg_`` input, ``stat_`` and ``cfg_ack`` output
     - none (inside the cluster)
     - 50% each
   * - ``core_rst_n`` input
     - none (a register of the cluster)
     - 25%, 245 ps
   * - AHB-Lite input and output
     - 50% of ``fabric_clk`` each
     - none

The 5% of the period between the two levels (49 ps) is the cluster's port
buffer and the 6 um from the cluster's edge to the partition pin. The
partition's reset comes from a distribution register in the channel beside
it, which needs well under a quarter of the period. The rest of that input's
budget is spent in the partition, where the table's write enable and address
need about 100 ps of hold delay at FF on the reset, which delay cells stretch
to up to 300 ps at SS. Flat
timing across the hierarchy confirms every cluster port.

Flat timing reads hold inside a partition 4 to 6 ps worse than its timing
view does. The cluster flow therefore repairs hold on the ingress and core
scan inputs against a minimum input delay of -8 ps, where sign-off keeps 0,
and repairs hold once more on the routed cluster's own extraction, after the
clock tree has been levelled on it and before fill. Each cluster stage reads its constraints after the parasitics that it
times with, so that the port reference register is chosen on the same clock
latencies as at sign-off.

The cluster's port paths are timed against clocks of about 1 ns at SS with
no reconvergence credit, so the 5% derates take about 90 ps of each ingress
pin's window between setup at SS and hold at FF. ``in_valid`` has the
narrowest window, because its two loads in the partition pull apart: the
ingress bank's clock gate, high in the tree, sets its setup time, and the
late-clocked ``valid[0]`` register its hold time. The partition's ECO rounds
therefore time ``in_valid`` against 60% of the period and a hold band of
40 ps (``constraints/partition_eco.sdc``), so that repair shortens the path to
the gate and delays only the path to the register. Placement, the tree and
sign-off keep the 45% budget above.

Revision A closes with extra setup margin in the partition, so that revision
B's ECO at 943 ps touches well under the allowed 5% of each level's
instances.

The memories have timing views for the typical corner (0.70 V, 25 C) only.
Their arcs are scaled to the slow and fast corners by the ratios that ASAP7's
own cells show between the platform's TT, SS and FF Liberty files, and the 5%
OCV is applied on top. ``scripts/corner_ratios.py`` reads the ratios in the R,
L and SL flavours, for rise and fall, at 40 ps input slew and 5.76 fF load, and
setup times at 40 ps on both pins. Its output is generated data. Setup times
under 10 ps are left out, because the setup tables are uneven by a few ps.

.. list-table:: Ratios of ASAP7 cells against TT
   :header-rows: 1

   * - Arcs
     - SS/TT, largest
     - FF/TT, smallest
   * - clock to Q of DFFHQNx1 and SDFHx1
     - 1.485
     - 0.713
   * - INV, BUF and NAND2
     - 1.392
     - 0.730
   * - AO21, AO22, OA21 and OA211
     - 1.493
     - 0.698
   * - setup time of DFFHQNx1 and SDFHx1
     - 1.572
     - 0.615

Sign-off loads one corner at a time, and ``constraints/partition_corners.sdc``
gives each corner its own factors. The flow repairs SS and FF in one session,
where OpenSTA applies a derate at every corner alike, so it takes one set for
both. Its delays are at least as pessimistic as either corner's: the largest
slow ratio times 1.05 for late, the smallest fast ratio times 0.95 for early.
Its setup time takes the slow setup ratio times 1.05. Its hold time takes the
fast corner's factor (OpenSTA multiplies a hold time by the early factor),
because hold binds only at FF. With the slow factor there, the flow took the
50 ps hold time as 83 ps at FF, and repair put a 160 ps delay cell on the
table's address that broke setup at SS, while the memories' hold at SS had
60 ps to spare (:doc:`../runs/partition-route-3`). Every set keeps the 10%
that the specification's limits demand at least on an instance with a typical
view only.

.. list-table:: Memory derates, early and late
   :header-rows: 1

   * - Where
     - Clock to output
     - Setup and hold time
   * - flow, SS and FF together
     - 0.66 (0.698 x 0.95), 1.57 (1.493 x 1.05)
     - 1.10 (hold), 1.66 (1.572 x 1.05, setup)
   * - sign-off at SS
     - 0.90, 1.57
     - 1.66, 1.66
   * - sign-off at TT
     - 0.90, 1.10
     - 1.10, 1.10
   * - sign-off at FF
     - 0.66, 1.10
     - 1.10, 1.10

A setup or hold time is never scaled below its typical value plus 10%, so at
FF the memories' 50 ps hold time is taken as 55 ps, where the cells' ratio
would give about 33 ps. Every memory path is an estimate until the memories
have views of their own.

Power grid
----------

The partition routes signals on M1 to M6. Its grid has M1 rails, M5 and M6
straps, straps over every memory that reach the memory's M4 supply pins, and
its supply pins on M6. The cluster routes signals on M1 to M7, carries
supply on M7 straps, M8 and M9, and is fed at M9 bumps. Its grid has M1 and
M2 rails in the channels and strips, M7 strap pairs of 0.544 um about 10.4 um
apart over the whole core, and M8 and M9 pairs of 1.6 um every 8 um. The
partitions' M6 supply pins are joined from M7. The M7 pairs lie
symmetrically about the partitions' middle column, with one pair on it,
because the drop analysis of sign-off feeds a hardened block's whole current
into its M6 supply stripes at that column, one point a stripe. With the
nearest straps 5 um to either side, the partitions' own stripes alone read
16 mV of the cluster's drop. Vias from M6 to M7 keep a cut
pitch of 78 nm and from M8 to M9 one of 114 nm, because the default arrays
break the deck's spacing rules.

The bumps are 16 um pads on M9, VDD and VSS alternating on a 25 um grid from
the south-west corner of the die, 133 of each, so that each rail's nearest
bumps are 50 um apart along a row and 35 um apart diagonally. The cluster
draws about 0.5 W on 0.17 mm2, about 3 W/mm2. On ASAP7 a grid to M9 at
1.6 W/mm2 with each rail's bumps 50 um apart dropped about 1.3%, so each rail
has twice that density of bumps to stay inside the cluster's 2.5%. Sign-off
takes every pad as a power source, fed at three points on each M9 strap of
its own net beneath it. The static IR-drop
limit of 3% is split as 0.5% inside the partition, fed over all its M6 pins,
and 2.5% in the cluster, whose bumps are modelled as pad areas on M9. The
memory power used for the drop is 3.0 mW for each table and 1.5 mW for each
context memory.

Test
----

Every flip-flop is a scan flip-flop. A partition has 20 chains and the
cluster's own logic 10, each of at most 400 flip-flops and of one clock
domain, and no chain ends on a synchronizer's first stage. Every partition
chain is a chain of the cluster, so the cluster has 170 chains. The clock
gates take ``scan_en`` on their test enable, so shift clocks every bank.
The partition has no ``scan_mode`` port, because nothing inside it changes
in test mode: its reset is a synchronous input that the cluster drives, and
it has no clock mux. The cluster's ``scan_mode`` bypasses the core reset
synchronizer.
