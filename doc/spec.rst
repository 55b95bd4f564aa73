======================
Riez-RCO specification
======================

Riez-RCO is the work-graph record coalescer of a desktop GPU. Shader engines
export record descriptors, each naming a node (a 10-bit slot), a 48-bit record
pointer and a 6-bit size, and the workgroup dispatcher wants them back grouped
by node, so that one launch carries up to 32 records that run the same code.
We do the grouping in eight identical slices. The top routes every descriptor
by slot[2:0] to its slice, each slice gathers 512 records into a batch, sorts
the batch by node with a counting sort, and cuts each node's run into waves.
The top then arbitrates finished waves onto four launch ports.

The block is built in ASAP7 at 1.10 GHz (core_clk, 909 ps), with a 1.15 GHz
revision reached later by timing ECO. It takes four descriptors per cycle
when the nodes are spread evenly, and one per cycle when every descriptor goes
to one slice. Everything seen at the ports and registers, with every rule a
testbench checks, is in the Riez-RCO interface document. This document
explains how the block works and why it is sized as it is.

Release 1.0 ships the base and ECO revisions, and this document describes
them. A third revision, the launch revision, is the 1.15 GHz revision with a
launch port mask, laid out anew from a patched copy of the RTL. It shares everything
here except what section Launch revision changes. The metal revision adds to
it the status of each launch port and a revision field, as section Metal
revision describes.

::

        rec_ x4 (north)                               AHB-Lite (north)
            |                                               |
     port skids, drop ----> ingress queue x8         registers, counters
            |                     |                         |
            |          north corridor, one cycle per crossing
            v                     v
      +-----------+ +-----------+       +-----------+
      |  slice 0  | |  slice 1  |  ...  |  slice 7  |   intake, scan,
      +-----------+ +-----------+       +-----------+   scatter, emitter
            |                     |
           south corridor, one cycle per crossing
            v                     v
     launch FIFO x8 ----> wave arbiter ----> launch skids ----> lch_ x4 (south)

A slot's bucket is slot[9:3]. Each slice has BUCKETS buckets, so the block
serves 8 x BUCKETS nodes. BUCKETS is set in the package ``rco_pkg`` and may be
32 to 128 without changing the throughput. It is chosen from the first
synthesis, within that range, to come nearest 25,000 cells per slice. The
first synthesis gave 14,628, 22,076 and 36,071 slice cells at 32, 64 and 128
buckets, so BUCKETS is 64.

Slices
======

Each slice owns eight 256x64 single-port SRAMs (``fakeram_256x64`` behind the
wrapper ``rco_sram_256x64``): two arrival buffers A0 and A1 and two sorted
buffers S0 and S1, each made of two banks. A record is stored as 64 bits,
three zero bits above the 61-bit slice record {bucket, pointer, size}. The
buffers are ping-ponged, so the intake fills one batch while the scatter sorts
the one before it and the emitter sends the one before that.

Intake
------

The intake pops one entry per cycle from the slice input buffer. Record i of
the open batch goes to arrival buffer A[cur], bank i[0], row i[8:1], and
increments the 10-bit count of its bucket. The batch closes when its 512th
record is written, when the timeout has run out since its first record was
written, or when a flush marker is popped while the batch holds any record. A
marker popped on an empty batch is discarded. The slice registers cfg_timeout
and samples it when a batch's first record is written, so a new timeout
applies from the next batch, and the timer counts from that first write.

At the close the intake copies every count, including that of a record
written in the same cycle, and the batch size into the scan stage in one
cycle. It then clears the counts and flips cur. A close that is due waits,
and the intake pops nothing, while the scan stage still holds the previous
batch's counts or while the scatter is still reading the arrival buffer that
the next batch would use. In steady state at one record per cycle neither
happens (see Scatter bound).

Scan
----

The scan forms the exclusive prefix sum base[b] of the copied counts with a
parallel prefix tree in two pipeline stages and holds the result in its own
registers. base[b] is the sorted address of bucket b's first record. The
result is loaded into the BUCKETS write pointers in the cycle after the
previous batch's last match, which is the batch reload.

Scatter
-------

The scatter moves a closed batch from its arrival buffer to a sorted buffer
on two lanes. In each step it reads row r of both arrival banks, so lane 0
holds record 2r and lane 1 holds record 2r + 1, the newer one. The read data
is registered before the bucket match. Each write pointer ptr[b] then adds
the number of lanes whose bucket is b (0, 1 or 2) in one cycle, and the lanes
get their sorted addresses from two BUCKETS:1 muxes:

* lane 0 writes to ptr[b0],
* lane 1 writes to ptr[b1] + (b0 == b1).

Sorted address a goes to bank a[0], row a[8:1] of S[cur]. Two records of one
bucket in one step always land in different banks. Two records of different
buckets may meet on one bank, and then lane 0 writes and lane 1 is parked in
that bank's eight-entry skid. Once a skid holds entries, new records for its
bank queue behind them in order, and the bank writes the oldest. A skid drains
whenever its bank has no other write. The row stage stalls only when a skid
cannot take what the next row brings, and the stall is computed from
registered skid levels, so the pointer update never waits on the write stage's
own logic. The read pipeline holds its data through a stall.

In a partial batch with an odd size the last row has no lane 1 record. Lane 1
is then masked from the match, from the b0 == b1 term and from the write. The
batch is sorted only when the write stage and both skids are empty.

Emitter
-------

The emitter reads the sorted batch in address order, one record per cycle,
and looks one record ahead. A record ends its wave (out_last) when the next
record has another bucket, when the wave has reached 32 records, or when it is
the batch's last record. Every record needs a launch credit, which the top
returns as its launch FIFO frees entries. Because the sort places bucket 0
first, a slice sends each batch's waves in ascending bucket order, but the
launch ports do not keep that order.

SRAM accesses
-------------

Every record that reaches a slice is written once into an arrival bank by the
intake and once into a sorted bank by the scatter, and read once from each, by
the scatter and by the emitter. No row is written again before its record has
been read. An SRAM is enabled only in a cycle in which it takes one of these
accesses, with one exception: the scatter reads both banks of a row, so in a
batch of odd size it also reads bank 1 of the last row, which holds no record
of the batch. A batch of n records therefore costs 2n writes and 2n + (n mod 2)
reads.

Every SRAM pin is driven from a slice flop. The slice flops take a core reset
at the fifth core_clk edge after core_rst_n falls (two synchronizer stages and
two register stages, see Resets). From the sixth edge until the release no
SRAM is enabled and no SRAM pin changes.

Slice ports
-----------

The slice is hardened once and placed eight times (``u_slice0`` to
``u_slice7``). Every data port is registered inside the slice, and the top
register that faces it sits at the corridor tap for that slice, so each
crossing takes one cycle. Clock, reset and scan ports are the exceptions.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     - north
     - clock
   * - core_rst_n
     - in
     - 1
     - north
     - synchronous reset, active low, already synchronized and staged by the top
   * - in_valid
     - in
     - 1
     - north
     - an entry for the input buffer
   * - in_flush
     - in
     - 1
     - north
     - with in_valid, the entry is a flush marker and in_data is ignored
   * - in_data
     - in
     - 61
     - north
     - slice record {bucket[6:0], pointer[47:0], size[5:0]}
   * - in_credit
     - out
     - 1
     - north
     - one input buffer entry freed (the top starts with 8 credits)
   * - cfg_timeout
     - in
     - 16
     - north
     - batch timeout in cycles, 0 for never, held stable by the top
   * - sts_batch_closed
     - out
     - 1
     - north
     - one-cycle pulse per closed batch
   * - sts_empty
     - out
     - 1
     - north
     - the slice holds no record and no marker anywhere
   * - out_valid
     - out
     - 1
     - south
     - one record for the top's launch FIFO
   * - out_data
     - out
     - 61
     - south
     - slice record
   * - out_last
     - out
     - 1
     - south
     - last record of its wave
   * - out_credit
     - in
     - 1
     - south
     - one launch FIFO entry freed (the slice starts with 8 credits)
   * - scan_en
     - in
     - 1
     - north
     - to every scan flop and clock gate
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - north
     - four scan chains

The slice has no enable input, because enable acts at the record ports.

Top
===

Each record port has a two-entry skid, so rec_ready comes from a flop and the
port can still take a record every cycle. A descriptor whose bucket is
BUCKETS or more is counted and discarded at acceptance, and never enters the
skid. Every other descriptor is written into the ingress queue of its slice.

Each slice has a ten-entry ingress queue near mid-strip. A queue takes up
to four writes per cycle and gives one entry per cycle to its slice while it
holds a credit for the slice input buffer. Grants come from registers alone:
the skid heads' target slices, the queue's own port order and a count of free
entries. A granted record moves into its port's transfer register and is
written into the queue in the next cycle, so the grant reserves the entry one
cycle ahead.

Each queue keeps its own port order in flops and serves round robin by
service. After a grant the order starts at the port after the last one served,
so a port that keeps offering to a queue is served within four grants. For
example, when the order is 0, 1, 2, 3 and ports 1 and 2 are granted at one
edge, the next order is 3, 0, 1, 2. An order that simply rotated every cycle
is not enough. When a queue frees an entry every second cycle, a rotation by
one per cycle always meets the same two ports first, and the other two starve
(Riez-RCO design review, R15). The queue output register drives the corridor
to the slice input register, and the credit comes back through a top register.

On the way out, the slice output register feeds a tap register at the
corridor, which writes the slice's eight-entry launch FIFO. Each FIFO pop
returns a credit to the slice. Each FIFO entry carries, beside the record and
its last flag, a flag saying that the entry behind it starts a new wave. The
emitter knows this from its look-ahead.

The launch arbiter joins the eight FIFOs to the four launch ports. It grants
a free port to a slice whose FIFO head starts a wave and holds the grant for
the whole wave. The decision for a port is made in the cycle that pops its
wave's last record, so a port can carry wave after wave with no idle cycle.
The next wave may be the same slice's, already in the FIFO behind, but another
waiting slice is preferred. Free ports are allocated together, the lowest free
port first and slices in rotating order, so two ports never take one slice.
Each launch port ends in a two-entry skid, so lch_valid, lch_data and lch_last
come from flops and lch_ready only steers the skid. The top rebuilds
slot = {bucket, slice number} on the way out.

The AHB-Lite slave, its registers, the status counters and the clock-domain
crossings sit near mid-north. Flush insertion and sb_idle are described under
Flush and idle.

Pipeline and latency
====================

The export fabric's credit pool assumes that a descriptor reaches its arrival
bank within 7 cycles of acceptance when nothing contends. The table gives the
edge at which each register takes a lone record.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - where the record is
   * - 0
     - accepted at ``rec_`` (valid and ready sampled high) into the port skid
   * - 1
     - port transfer register, after the grant from registered state
   * - 2
     - slice ingress queue entry (north corridor, mid-strip)
   * - 3
     - queue output register, driving the corridor
   * - 4
     - slice input register
   * - 5
     - intake registers drive the arrival SRAM pins
   * - 6
     - written into the arrival bank

The transfer register keeps the skid-to-queue round trip across the
corridor out of one cycle. With it the record is written at edge 6, one edge
inside the limit. The testbench holds the block to this table. In test=slices
it offers a lone record from each record port into each slice, and four at
one edge into four slices, and fails unless the arrival SRAM takes each at
edge 6 (FIGURE arrival_latency_cycles 6). A record that takes more than 7
cycles fails with its own message.

Buffer depths
=============

Each buffer that sits in a credit loop must hold at least the loop's round
trip, or the loop throttles below one record per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - buffer
     - round trip
     - minimum
     - chosen
   * - slice input buffer (SLICE_IN_DEPTH)
     - in_credit flop, top credit register, queue pop into the output
       register, slice input register, buffer write (5 cycles)
     - 5
     - 8
   * - launch FIFO (LAUNCH_DEPTH)
     - out_credit flop, slice input register, emitter output two cycles
       behind its SRAM read, slice output register, tap register, FIFO write
       (7 cycles), plus one entry so that the next wave's first record is
       already behind the last one when the arbiter decides
     - 8
     - 8
   * - ingress queue (QUEUE_DEPTH)
     - not a credit bound. It absorbs bursts when several ports hit one
       slice in a cycle
     - see below
     - 10
   * - port skid, launch skid
     - registered ready with one transfer per cycle
     - 2
     - 2

The slice input buffer's three spare entries cover the cycle in which the
intake closes a batch. The ingress queue depth comes from spread traffic.
Each cycle a given slice receives k of the four descriptors with a binomial
distribution (n = 4, p = 1/8) and its queue sends one. In a Markov model of
that queue the chance of holding 8 or more entries is about 2.3e-6 per cycle,
against 1.3e-3 for 4 and 5.5e-5 for 6. Over a 4,096-cycle window and eight
queues that is about 0.08 full events, and each can cost one accepted record.
Because a grant reserves its entry a cycle before the write, an entry is
taken for one more cycle than the model assumes, which raises these odds.
With 8 entries the workload run read 3,998 to 3,999 on some seeds. With 10
entries (about 1e-7 per cycle in the model) it reads 4,000 on seeds 1 to 20.
The two extra entries in each queue cost about 1,000 flops.

Scatter bound
=============

A single slice takes one record per cycle, so each of intake, scan plus
scatter, and emission must finish a batch in 512 cycles. The arrival buffer of
batch n is refilled by batch n + 2, which at that rate starts 512 cycles after
batch n closed. Here we prove how long the scatter can take.

Let D = 8 be the skid depth and B = BUCKETS. A full batch writes 512 sorted
addresses once each, so each sorted bank takes exactly 256 writes. Call a row
*double-X* when both of its records go to bank X.

**Lemma.** Over any window of rows, the double-X rows outnumber the
double-Y rows by at most B/2. Bucket b writes base[b], base[b] + 1, and so on,
so its records alternate between the banks in the order they arrive. Let E be
the number of buckets whose next record goes to bank X. A record to X
lowers E by one and a record to Y raises it by one, and 0 <= E <= B. Records
to X can therefore exceed records to Y by at most B in any window, which is
B/2 rows.

**Stalls.** Each row step changes bank X's skid level by +1 for a double-X
row, 0 for a split row, and -1 for a double-Y row or a stall cycle while the
skid is not empty. A stall for X happens only at level D. Take an interval
from an empty X skid to the last X stall before it empties again. The level
rises from 0 to D and every X stall costs one -1, so the double-X rows in the
interval exceed the double-Y rows by at least D plus the X stalls. By the
lemma, such an interval holds at most B/2 - D stalls for X, and it uses at
least D plus that many double-X rows. Each bank has at most 128 double rows,
because both take 256 writes. With k intervals the X stalls are at most
min(128 - kD, k(B/2 - D)), which is largest at k = 256/B and gives
128 (1 - 2D/B). The same holds for Y, so the row phase takes at most

    256 + 256 (1 - 2D/B) = 512 - 256 D / R cycles, with R = B/2.

**Worst case.** Nodes in round-robin order (record i to bucket i mod B) reach
this bound. Every bucket then holds 512/B records, an even number, so record
i lands in bank (i div B) mod 2. The batch splits into 512/B runs of R = B/2
double rows that alternate between the banks. In each run the first D rows
fill the skid at one row per cycle and the remaining R - D rows take two
cycles each, while the other bank's skid drains in parallel. That gives 448
cycles at 64 buckets and 480 at 128. After the last row, one skid still holds
up to 8 entries.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step after the close (cycles)
     - B = 32
     - B = 64
     - B = 128
   * - copy counts, two scan stages, reload
     - 4
     - 4
     - 4
   * - arrival read and register ahead of the match
     - 2
     - 2
     - 2
   * - rows, with stalls, worst case
     - 384
     - 448
     - 480
   * - last arrival read done (must be under 512)
     - 390
     - 454
     - 486
   * - write stage and last skid drain
     - 9
     - 9
     - 9
   * - batch sorted
     - 399
     - 463
     - 495

Both the last arrival read and the sorted point stay inside 512. The emitter
then has the same 512 cycles per batch, so it ends batch n at most 463 + 512
cycles after batch n closed (495 + 512 at 128 buckets), before the scatter of
batch n + 2 needs the same sorted buffer at about 1,030 cycles. The margin is
about 50 cycles at 64 buckets and 20 at 128. With a one-entry skid the same
order costs 504 to 510 cycles and the budget breaks, which is why the skid
holds eight.

The testbench measures the row phase and the sorted point on full batches in
round-robin and in random order, and fails on either above its bound. The row
phase runs from the batch's first arrival read to its last, and the sorted
point is the batch's last sorted write, counted from the close. test=roundrobin
gives these figures at 64 buckets, and the same run on a copy of the RTL at
32 and 128 buckets (make check-buckets) gives the others.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - measured, round-robin order (cycles)
     - B = 32
     - B = 64
     - B = 128
   * - rows (FIGURE scatter_rows_cycles)
     - 381
     - 445
     - 477
   * - batch sorted after the close (FIGURE scatter_sorted_cycles)
     - 397
     - 461
     - 493

A random order takes 257 to 262 cycles of rows at 64 buckets in the same
run.

Batch hand-over
===============

These rules keep a batch whole while three batches are in flight:

* The intake copies every count in the closing cycle, so the scan never
  counts the next batch's first record.
* A record written in the closing cycle belongs to the closing batch.
* Scan results load into the write pointers only after the previous batch's
  last match, so no pointer is overwritten while it is still in use.
* The empty lane 1 of an odd partial batch is masked from the match, the
  b0 == b1 term and the write.
* A batch counts as sorted only when the write stage and both skids are empty,
  so the emitter never reads a row that is still in a skid.
* The stall that a full skid causes comes from registered state.

Orders
======

Records keep their order wherever a FIFO carries them, so the order that
matters is the order of arrival at the slice. The records of one record port
arrive in acceptance order. Records of different ports can overtake each
other at the ingress queue, for example when port 1 accepts X for node 8 in
cycle 10 and port 0 accepts Z for node 8 in cycle 11 while the queue is full.
Waves can overtake each other on the launch ports while one port's lch_ready
is low. The rules that a checker may rely on are in the Riez-RCO interface
document, section Orders kept and free.

Flush and idle
==============

A flush must close the batch that holds every record accepted before it,
including a record accepted in the same cycle, which is still five edges from
the intake. The flush therefore travels in-band. At a flush request the top
holds rec_ready low, waits until every port skid has drained into its queue,
and then writes a marker into all eight queues, each of which needs a free
entry. Records accepted later queue behind the markers. A marker is a queue
entry with in_flush set, so it follows the records ahead of it through the
corridor and the input buffer. rec_ready takes the flush request into its
next value in the same cycle, so no record is accepted at the edge after the
flush.

sb_idle comes from the port skids and transfer registers, the queues, the
queue output and tap registers, the outstanding input buffer credits, the
slices' sts_empty, the launch FIFOs, the launch skids and the flush state.
sts_empty reaches the top two cycles late, but a record on its way to a slice is then still in
a corridor register or counted as an outstanding credit, so sb_idle never
rises while a record is in flight. Its next value also takes in a transfer at
the record ports and a flush request, so it falls at the edge after either.

Clocks and crossings
====================

core_clk is the only clock in the slices, and hclk clocks only the AHB slave
and its registers at the top. Two kinds of data cross between them:

* Configuration (hclk to core). The word {enable, timeout[15:0], flush} goes
  to the core through a four-phase request and acknowledge.
* Counter snapshot (core to hclk). A counter read raises a request, the core
  loads all five counters into snapshot registers and acknowledges, and the
  hclk side returns the addressed one.

Both follow the same rules. The holding register on the sending side has no
reset. It is loaded only at the edge that raises a new request, never while
its own domain is in reset, and a new request is raised only while the
synchronized acknowledge is low. The receiving side captures the data at the
edge at which it first sees the synchronized request (or acknowledge). Data is
therefore stable from the request until the capture, whatever reset happens
on either side in between.

This matters because a reset of one domain can arrive at any cycle of a
handshake. Suppose the core has loaded the snapshot and raised the
acknowledge, and core_rst_n now falls. If the snapshot registers had a reset,
the hclk side would capture them roughly 5 ns later, during the reset, and
return a mixture of old and cleared bits, or metastable ones. The core's reset
level reaches the hclk side through two flops, too late to cancel the capture.
Without a reset, the snapshot stays as it was, and the read returns either the
whole snapshot or, when the hclk side sees the core reset first, 0. In the
other direction ahb_hresetn could otherwise clear the configuration word about
2.5 ns after its request, while the core captures it 1.8 to 2.7 ns after. RTL
simulation shows only clean values in both cases, and a structural crossing
check sees a qualified crossing, so neither would be caught without this rule.

Each domain's reset state also crosses to the other as a synchronized level
(``rco_sync``). A sender that sees the other side in reset abandons its
handshake, and a counter read then returns 0. When either reset ends, the hclk
side sends the configuration word again, so the core always runs with the
values that the registers read back. The core's ``configured`` flag, cleared
by core reset, is set by the first capture, and rec_ready stays low until then.
The core's configuration registers have no reset either, so nothing may use
them before ``configured`` is set.

Every crossing is constrained with set_max_delay of one core_clk period with
-ignore_clock_latency and has no hold check.

Resets
======

All functional flops use synchronous reset, because ASAP7's scan flops have
no asynchronous reset. core_rst_n is asynchronous at the pin and goes through
a two-flop synchronizer in core_clk, whose output resets the record and launch
port registers. One register stage then resets the top's logic and each
slice's corridor segment (its ingress queue and timeout tap), and a second
stage resets the slices, the same for every slice. ahb_hresetn is
already released synchronously to hclk, as AHB-Lite defines HRESETn, so the
AHB slave and its registers use it directly and only its copy into the core
domain is synchronized. A transfer in the first hclk cycle after it rises is
therefore served.

ahb_hreadyout is the slave's ready flop ORed with the inverted ahb_hresetn.
The flop is reset synchronously, but AHB-Lite lets HRESETn fall between hclk
edges (AMBA 3 AHB-Lite, section Reset), so without the gate a counter read
that holds the flop at 0 would still insert a wait state at the first edge
that samples the reset low. With it, ahb_hreadyout is 1 from the reset's fall
on. The flop is 1 after every edge that sampled the reset low, so the
synchronous release leaves the output at 1. The two AHB ports' budgets take
the whole hclk period, so the constraints give the path from the
ahb_hresetn pin to the ahb_hreadyout pin a bound of its own beyond them,
which leaves the gate and its wires about 225 ps at the slow corner. A fall
that comes less than 1.5 ns before an hclk edge may then show only after
that edge, while the bus is in reset itself. What each reset does alone and
together is given in the Riez-RCO interface document, section Resets.

The minimum lengths follow from what each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - requirement
     - core_rst_n
     - ahb_hresetn
   * - synchronizer uncertainty at assertion and release
     - 1 core_clk
     - none
   * - top and slices in reset together, across the staging difference
       (2) and one corridor crossing each way (2)
     - 4 core_clk
     - none
   * - one edge under reset at every flop
     - 1 core_clk
     - 1 hclk
   * - sum
     - 6 core_clk
     - 1 hclk
   * - the other domain sees the level through two flops
     - 2 hclk and setup
     - 3 core_clk (about 1.1 hclk)
   * - specified minimum
     - 16 core_clk and 4 hclk
     - 4 hclk

The minimums are more than twice what the table needs. Both clocks must run
during every reset.

Floorplan
=========

Sizes
-----

The plan sized the floorplan at 0.12 um2 per cell, an ASAP7 mix with 15% scan
flops. The table gives the figures measured at the first synthesis and the
first placement.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - plan
     - measured
   * - slice logic
     - 25,000 cells, about 3,000 um2
     - 22,076 cells at 64 buckets
   * - slice SRAMs
     - 8 x 16.72 x 42.0 um = 5,618 um2
     - same
   * - slice outline
     - (3,000 + 5,618) / 0.52 = 16,600 um2, 160 x 104 um
     - 171.072 x 112.32 um at 52.1% utilization
   * - top logic
     - 17,000 cells, about 3,200 um2
     - about 43,000 cells (about 11,300 flops), about 7,900 um2 placed
   * - corridors
     - 18 um
     - 23.76 um (22 rows)
   * - gaps between slices
     - 12 um
     - 11.66 um
   * - die
     - 1,364 x 140 um
     - 8 x 171.07 + 7 x 11.66 + 2 x 1.08 = 1,452.4 um by
       112.32 + 2 x 23.76 = 159.8 um (9.1 to 1)

The top is larger than the 17,000 cells that the statement of work estimates
because the buffer depths derived above (queues, launch FIFOs, skids, taps)
are flops. Nothing was added or removed to reach a size.

Die and corridors
-----------------

Slices 0 to 7 stand west to east in one row, with 11.66 um between
neighbours, inside the 12 um that the statement of work allows. A north
corridor of 23.76 um runs the length of the die above the slices and a south
corridor of the same height below them. Both are top-level rows and hold all of the top's logic.
The port skids, ingress queues and AHB slave sit in the north corridor within
about 90 um each side of mid-strip, under the record and AHB pins. The launch
FIFOs, arbiter and launch skids sit in the south corridor in the same span,
over the launch pins. The plan gave each corridor 18 um, enough for about
3,200 um2 of logic at 60% density in the two mid-strip segments. The first
placement measured the top's logic at about 7,900 um2, about 2.5 times the
plan, so both corridors were widened to 23.76 um.

Partitions route to M6 and the top to M7. M7 runs north-south, so the top
cannot route east-west over a slice, and every long bus runs in a corridor on
M4 and M6. Near mid-strip each corridor carries about 4 x 64 wires each way
(61 data bits, valid, flush and credit per slice). A 23.76 um corridor offers
about 495 M4 tracks and 370 M6 tracks, so the buses take about 30% of them.
The farthest tap is about 640 um from mid-strip, a single buffered cycle.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - group
     - pins
     - place
   * - ``rec_``, ``ahb_``, ``sb_``, ``scan_``, clocks, core_rst_n
     - 416
     - north edge, within 90 um of mid-strip
   * - ``lch_``
     - 268
     - south edge, within 90 um of mid-strip
   * - east and west edges
     - 0
     -

Each slice has its ``in_``, ``cfg_``, ``sts_``, ``scan_``, clock and reset pins at the middle
of its north edge and its ``out_`` pins at the middle of its south edge.

Inside a slice
--------------

The arrival SRAMs sit on the west side and the sorted SRAMs on the east, each
side as two columns of two. On each side the two columns face pin to pin
across a channel of about 12 um (the west column mirrored), which holds the
SRAM interface flops and hold buffers of about 50 ps at every corner. Each
side is 2 x 16.72 + 12 = 45.4 um wide and 2 x 42 = 84 um tall plus spacing.
The bucket counters, scan and the two pointer muxes fill the band of about
69 um between the sides. The intake sits at mid-north under the ``in_`` pins and
the emitter at mid-south over the ``out_`` pins. The first placement gave an
outline of 171.072 x 112.32 um at 52.1% utilization.

Clock tree
==========

The top's tree is a balanced one-dimensional H-tree on M6 in the north
corridor, from the mid-north pin to the north-edge clock pin of each slice.
The slice centres are about 91, 274, 457 and 640 um from mid-strip, and every
tap is balanced to the farthest, which the plan puts at close to 300 ps at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - budget
     - limit
     - plan
     - share
   * - insertion, slice
     - 350 ps
     - 265 ps
     - 595 - 300 - 30
   * - skew, slice
     - 80 ps
     - 65 ps
     - 100 - 30 - 5 in hand
   * - insertion, trunk
     -
     - 300 ps
     -
   * - tap spread, trunk
     -
     - 30 ps
     -
   * - insertion, through the hierarchy
     - 595 ps
     - 595 ps
     - 300 + 30 + 265
   * - skew, through the hierarchy
     - 100 ps
     - 95 ps
     - 30 + 65

Insertion and skew are read as propagated clock arrival without the OCV
derate, at every corner, and the slow corner binds. The SRAMs' clock pins sit
on the slice's register tree. The top's own flops are delayed to meet the
slice registers' arrival, which the slice's timing views give, so the top's
port registers are clocked about 500 to 565 ps after the core_clk pin. Port
budgets are therefore counted from the mean clock arrival at the top's
registers of the clock, and the neighbouring blocks must clock their
registers with that arrival. The Riez-RCO integration notes, section Port timing, give the rule
and the table of measured arrivals.

Power grid
==========

The slice grid ends on M6, with its supply pins on M6. The top's grid uses M7
to M9 and is fed on M9 at bumps in three rows, 50 um apart about the strip's
centre line (y = 29.92, 79.92 and 129.92 um). Along a row the bumps of one rail
are 50 um apart and the rails alternate every 25 um, and the middle row is
shifted by 25 um, so no bump has another of its rail closer than 50 um. That
gives 86 VDD and 85 VSS bumps, each with a 16 um pad. The IR drop limit of 3%
per rail is shared, because the drops of the levels add: 1.0% in a slice and
2.0% at the top. Each SRAM counts 1.5 mW, which is 12 mW per slice and 96 mW
in all.

The slices draw about 41 mW each, nine tenths of the block's power, and take
it in through their M6 straps. The top's M7 straps therefore run at the
slices' own strap pitch of 5.4 um, one pair over each of their M6 pairs, M8 is
at its widest (2 um at a 6 um pitch) and M9 is 4 um wide at a 10 um pitch. A
first plan, with one row of bumps 100 um apart per rail and 1.6 um straps on
M8 and M9 at 10 um, dropped 11.6% on VSS over the east end of the last slice.
The logic's share comes from the activity of the test=workload run.

Timing
======

Setup uncertainty is 3% of the period (27.3 ps), hold uncertainty 8 ps, and
derates are 5% early and late. The SRAM model has a typical view only, so it
takes 10% instead. A register-to-register path at the slow corner has about
830 ps after uncertainty and derate. An SRAM read takes about 240 ps (218 ps
plus 10%) before its data reaches a register, so it is registered before the
bucket match. This read time rests on the typical-only SRAM model and is an
estimate, as are all SRAM setup and hold figures.

We expect these paths to bind:

* the pointer loop: bucket decode for both lanes, two-lane count, 10-bit add
  and reload, in one cycle across the slice's middle band,
* the two BUCKETS:1 pointer muxes and the lane 1 increment, from the middle
  band to the sorted SRAM flops,
* the four-write ingress queues,
* the launch arbiter, which decides in the cycle that pops a wave's last
  record,
* the corridor buses to the far slices (about 640 um).

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, must come within 5% of the period (about -45 ps) before the first
full pass. Long paths are fixed in the RTL while that is still cheap.

SLVT cells may take at most 35% of the cells on each level. We plan about 15%
at 1.10 GHz. The 1.15 GHz revision (870 ps) needs 39 ps more and may only
resize, swap Vt and add or move buffers, in at most three rounds of 3% of
instances per level. The base must therefore close with few paths within
40 ps of the worst, so that up to 9% of instances moved to SLVT can absorb the
change while staying under 35%.

Scan and clock gating
=====================

Scan covers every flop. Each slice has four chains and the top has sixteen.
Top chains 0 to 13 carry the top's core_clk flops, and chain c passes through
two chains of slice c div 2 (chains 0 and 1 for even c, 2 and 3 for odd c).
Chain 14 passes through all four chains of slice 7. Each top chain enters its
slice straight from its scan_in pin, as the RTL wires it, and the top's flops
follow the slice chains, starting next to the slice's scan output and ending
next to the chain's scan_out pin. Chain 15 holds only the
top's hclk flops, because chains never mix clock domains, and a synchronizer's stages follow each other in the chain,
never with a chain ending on a first stage. Functional mode holds scan_en at
0 by case analysis. Shift mode leaves it live and times it as a port at 50% of
the 10 ns shift clock, and both clock ports carry the shift clock. Clock gates
are ``rco_clock_gate`` (ICGx1 with SE tied to scan_en), instantiated in the
RTL or inferred by synthesis on register banks with a common enable.

The scan shift simulation traces the chains in each revision's final netlist.
A slice's four chains hold 1,467, 1,467, 1,467 and 1,465 flops (5,866 in all),
and the top's strips hold 856 or 857 core_clk flops each in the base, ECO,
launch and spare revisions, and 856 to 858 in the metal revision with its
four busy flags (section "Spare cells"):

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 12 12 12

   * - top chain
     - carries
     - base and ECO
     - launch
     - spare
     - metal
   * - 0 to 13
     - a strip of top flops and two slice chains
     - 3,788 to 3,791
     - 3,788 to 3,794
     - 3,788 to 3,792
     - 3,788 to 3,792
   * - 14
     - a strip of top flops and all four chains of slice 7
     - 6,722
     - 6,722
     - 6,722
     - 6,722
   * - 15
     - the hclk flops
     - 93
     - 101
     - 101
     - 109

Both clocks shift together, so a pattern takes as many shift cycles as the
longest chain: 6,722 in every revision, which is 67.2 us at the 100 MHz shift
clock.

This is a known weakness of every revision. Chain 14 is 1.77 times as long as
chains 0 to 13, and 1.69 times the 3,985 flops that each chain would hold in a
balanced set (59,775 core_clk flops over 15 chains in the launch revision,
59,771 in the base), so every pattern shifts 2,737 cycles (27.4 us) more than
it needs. The 32 slice chains cannot be split evenly over 15 chains, and the
top's flops were cut into equal strips instead of being spread against the
slice chains. The chains are part of the frozen layouts and stay as they are.
With the slice's four chains a new top could do no better than about 4,400
flops, in the two chains that must carry three slice chains and no top flop.
A derivative with new slice views should cut each slice into eight chains of
733 or 734 flops instead. Eleven top chains then carry four slice chains and about 1,052 top
flops, and four carry five slice chains and about 319 top flops, so every
chain holds about 3,985 flops and a pattern shifts in 39.9 us.

Timing ECO to 1.15 GHz
======================

The 1.15 GHz revision is the routed base with a few cells changed. The boost
bin moves core_clk to 869.5 ps after the netlist freeze, so the RTL, the
netlist's function, the floorplan, the partition outlines and pins, the macro
placement and the clock tree all stay as the base has them. Both revisions
therefore share everything in sections Floorplan and Clock tree: the die, the
slice outline, the pins, the SRAM positions and the tree. Each round checks
that no clock buffer, gate, net or sink has changed and that no macro has
moved, so the tree's arrivals are also those of the base. In the run record
"Timing ECO round 1 on the rebuilt base" the clock reports of both levels give
exactly the base's insertion and skew.

Only core_clk changes. hclk stays at 2.5 ns, the shift clock at 10 ns, hold
uncertainty at 8 ps and the derates at 5%. The setup uncertainty stays at the
27.3 ps fixed for the base (3% of 909 ps), because the limits hold that figure
as a floor, although 3% of 869.5 ps would give 1.2 ps less. A
register-to-register path thus loses the whole 39.5 ps of the shorter period.

Port budgets stay percentages of the period, so they shrink with it. The table
gives the outside share, as the Riez-RCO integration notes (section Port
timing) do for the top. For a slice port the outside is the top's corridor,
so the slice keeps 40% of the period from an input pin to its register and
50% from its register to an output pin. The ``ahb_`` and ``scan_`` budgets do
not change.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - ports
     - share
     - base, 909 ps
     - ECO, 869.5 ps
   * - ``rec_``, ``lch_``
     - 40%
     - 363.6 ps
     - 347.8 ps
   * - ``sb_``
     - 50%
     - 454.5 ps
     - 434.75 ps
   * - into a slice input (``in_``, ``cfg_``, ``out_credit``)
     - 60%
     - 545.4 ps
     - 521.7 ps
   * - from a slice output (``out_``, ``in_credit``, ``sts_``)
     - 50%
     - 454.5 ps
     - 434.75 ps

A round may resize, swap the threshold of, add or move at most 3% of a level's
instances. We count the placed standard cells without fill, decap, tap cells
and macros, as sign-off's placed-cell figure does, because these are what a
repair changes. That gives 26,283 cells in the slice and 55,662 at the top, so
788 and 1,669 changes a round. The slice's changes land once, on the master,
which every slice instance shares. The round script and the ECO sign-off's
goal are stricter than the rule: both count the changes of all rounds
together against the base, and fail above 3%.

The look-ahead (run record "Look-ahead to 1.15 GHz", section On the rebuilt
base) timed the routed base at 869.5 ps with 26.1 ps of uncertainty. No end
fails in any session. The worst setup end is +5.9 ps inside the slice, in the
prefix scan, so about +4.7 ps with the 27.3 ps kept, and the top alone keeps
+54.2 ps. The rounds therefore only have to buy setup margin inside the
slice without giving up hold.

A round is run with ``make eco ROUND=N LEVEL=rco_slice`` or ``LEVEL=riez_rco``.
Round 1 starts from a copy of the base's finished database and round N from
round N-1's, so make still rebuilds the base unchanged. A round removes the
fill, repairs where an end misses its margin at either corner, legalizes with
every cell that the repair left alone locked, routes the changed nets again
and fills. Rounds 1 and 2 only resize, swap thresholds and add buffers (round
1 with 5 ps of setup and 8 ps of hold margin, round 2 with 15 and 12 ps), and
round 3 may also move cells on late paths. The top's round reads the views
of the slice's round of the same number. ``make equiv-eco`` proves each
round's netlist equivalent to the base's final netlist, register by register
with scan_en free. The ECO sign-off configurations hold the same limits as
the base's, with the period at 869.5 ps, and their frozen check compares the
round's layout with the base's routed database before fill (the ports, pins,
outline, clock tree, logic and placement). ``make signoff`` runs round 1 on
both levels, signs off both ECO configurations and runs the ECO revision's
own checks of scan shift, thresholds, clock tree, IR drop and flat timing
(``REVISION=eco``).

Launch revision
===============

A dispatcher port can stay not ready for good, for example when the shader
engine behind it is fused off in a harvested part. Release 1.0's arbiter
gives such a port a wave at its first chance, because it matches every free
port to a waiting slice while one is left. The wave's slice then stops, its ingress queue fills, and the
record-port skids that hold records for it block every record port. The
launch revision lets software mask launch ports, so that a port known to
stay not ready gets no wave.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - revision
     - core_clk
     - RTL
     - LAUNCH_MASK
   * - base
     - 1.10 GHz (909 ps)
     - release 1.0
     - none, 0x24 reads 0
   * - ECO
     - 1.15 GHz (869.5 ps)
     - release 1.0
     - none, 0x24 reads 0
   * - launch
     - 1.15 GHz (869.5 ps)
     - release 1.0 with the mask
     - at 0x24

The base revision is the committed RTL in ``rtl/``. The change is a patch in ``eco/launch/`` that make
applies to a copy, and the base's flow lays the copy out at 869.5 ps, with
the ECO's setup uncertainty and the slice of ECO round 1. The slice does not
change.

Launch port mask
----------------

LAUNCH_MASK holds one bit per launch port in bits [3:0], resets to 0xF with
ahb_hresetn, and a port whose bit is 0 starts no new wave. It has its own
offset, 0x24, and is not a CTRL field, because every CTRL write rewrites all
of CTRL's fields and the drain procedure writes CTRL (0x3 flushes and stays
enabled), which would clear the mask.

The mask reaches the core in the configuration word, beside ENABLE, TIMEOUT
and FLUSH. The hclk side loads it into the holding register on the hold gate
when a handshake starts, and the core takes its copy on the capture gate, as
it does for ENABLE and TIMEOUT. The arbiter then works with ::

    eligible[p] = free[p] & mask[p]

wherever it ranks or grants ports: in the port ranks, in the count of free
ports below a port, in the test for a waiting slice left, in the grant and in
the continuation on the same port. The release of a port at the end of its
wave still follows free[p]. So a free port that is not eligible owns no
slice, and a wave that ends on a masked port leaves its slice unowned, so
that an enabled port can take it from the next edge on.

For example, with port 0 masked and ports 0 to 3 free, ports 1, 2 and 3 take
port ranks 0, 1 and 2 and are matched to the waiting slices in rotating
order. After a flush that leaves only slice 5 with a wave of 3 records, port
1 takes it. Had only the grant looked at the mask, port 0 would still hold
rank 0, slice 5 would be matched to it alone, and the wave would never
launch (Riez-RCO design review, R18).

A grant does not yet commit the wave to its port, because the grant comes in
the cycle that pops the previous wave's last record, while that record may
still wait at the pins. The wave starts on the port when its first record is
pushed into the port's output stage (the ``lch_`` registers and the skid
behind them in ``rco_launch_port``), and from then on its records cannot move.
The arbiter keeps a flag started[p], set by a push of a record that does not
end its wave and cleared by the push of the wave's last record, and pushes a
port's next record only when ::

    go[p] = space[p] & (started[p] | (mask[p] & ~last_waiting[p]))

Each port drives last_waiting = lch_valid & lch_last & ~lch_ready. So a wave's
first record enters the stage only while the port is enabled and no earlier
last record waits at its pins. It may enter at the edge at which that record
transfers, so with lch_ready at 1 the port still carries wave after wave with
no idle cycle, and the stage never holds records of two waves. A port that
owns a wave that has not started, and whose bit is 0, drops the owner at the
next edge, and the slice waits for an enabled port again. A wave that has
started completes on its port, because go[p] then no longer looks at the mask
and the port is not free before its last record. With every bit at 1 only the
last_waiting term differs from release 1.0 (see Release 1.0 at a mask of 0xF).

For example, port 2 holds the last record of a wave from slice 3 with
lch_ready[2] at 0, and slice 3's next wave has been granted to port 2. When
software clears bit 2, the core's new mask makes port 2 give that wave up, and
port 0, if free and enabled, takes it at the next decision. Port 2 then offers
only the waiting record and nothing after it.

A mask of 0
-----------

With no port eligible, no wave starts and every wave that has not started
waits in its launch FIFO and its slice. Waves already on a port complete. The
record ports still accept until the queues and slices are full, batches still
close by count, timeout or flush, and a flush is passed to the slices as soon
as every queue has room, after which rec_ready returns. The waiting records
keep sb_idle at 0 (through the launch FIFOs and the slices' status), so the
drain that a flush starts does not finish and STATUS.IDLE stays 0 until
software enables a port. The block never enables a port by itself.

Changing the mask
-----------------

Software may write LAUNCH_MASK at any time, with traffic running and without
draining first. No record is lost and no wave is split. A port whose bit is
cleared finishes the one wave that it carries (started, or with records in its
output stage), gives up a wave that it owns but has not started, and takes no
other. A port whose bit is set can take a wave in the first decision after the
core has the new value. A LAUNCH_MASK write and CTRL or TIMEOUT writes travel
in one word, and a word carries the values that all three registers hold when
its handshake starts. So when software writes LAUNCH_MASK and then CTRL, no
word that carries the new CTRL value carries the old mask. As for CTRL and
TIMEOUT, the core may skip values of writes that follow each other quickly,
and ends with the last.

The mask does not help a wave already on a port. When that port's lch_ready
falls, the wave stays there and the block stalls as in release 1.0. The
launch revision keeps release 1.0's run test=launch_stall (lch_ready[0]
dropped at cycle 1,536 of full traffic) with its figures. The mask is meant
for a port known to stay not ready, masked before traffic reaches it.

Mask latency
------------

The register changes at the hclk edge W that ends the write's data phase.
When no handshake is in flight, the hclk side starts one at W itself and
loads the holding register with the new value. The request is then seen
through the two-flop synchronizer at the second core_clk edge after W, the
capture gate loads the core's copy at the third, and the arbiter's grants
with the new mask are registered at the fourth. When the synchronizer's first
stage samples the request as it changes, each of these comes one edge later.

When a handshake started at the hclk edge before W, it carries the old word
and must complete before a new one starts. Each step of the four-phase
handshake waits for a synchronizer (at most three edges of the receiving
clock) and one more edge to act, so it costs at most four periods of the
receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - step after W
     - hclk periods
     - core_clk periods
   * - old request seen, acknowledge raised
     -
     - 4
   * - acknowledge seen, request lowered
     - 4
     -
   * - low request seen, acknowledge lowered
     -
     - 4
   * - low acknowledge seen, new request with the new mask
     - 4
     -
   * - new request seen, core copy loaded
     -
     - 4
   * - less the hclk period between the old request and W
     - -1
     -
   * - core copy loaded, at most
     - 7
     - 12

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case, at 1.15 GHz
     - core copy loaded
     - first grant with it
   * - no handshake in flight
     - 2 to 4 core_clk periods, 1.7 to 3.5 ns
     - one core_clk period later
   * - a handshake in flight, worst case
     - 7 hclk and 12 core_clk periods, 27.9 ns
     - 28.8 ns

Each crossing's wire delay comes on top, and the constraints hold it under
one core_clk period. With all five crossings at that limit the worst case is
about 33 ns, inside the configuration latency of 16 hclk plus 16 core_clk
cycles (53.9 ns at 1.15 GHz) that the Riez-RCO interface document gives for
every register, LAUNCH_MASK included.

Rate with a masked port
-----------------------

A port carries one record per edge while its wave's records are in the launch
FIFO, and picks its next wave in the cycle that pops the last record, so it
idles only when no slice is waiting for it (Riez-RCO design review, R1). With
port 0 masked, the other three ports launch at most 3 records per edge, which
is 3,000 per 1,000 edges.

Spread traffic offers 4 records per edge, so the three ports are the
bottleneck. The slices back up, the launch FIFOs stay full, and with eight
slices behind three ports a free port always finds a waiting slice. The rate
is therefore measured on the launched records. The accepted count would
overstate it for a long time, because the block keeps taking one record per
edge more than it launches until its buffers are full. Each slice holds about
2,050 records (two arrival and two sorted buffers of 512, the input buffer,
the ingress queue and the launch FIFO), about 16,400 in all, which takes some
16,000 edges to fill, while the throughput window opens after about 4,100
(8 x 1,536 records launched at 3 per edge).

The run test=masked_port masks port 0 and holds lch_ready[0] at 0 from reset,
offers spread traffic and prints FIGURE masked_port_rate_x1000, the records
launched on ports 1 to 3 per 1,000 edges over the throughput window. Its goal,
``bench_masked_port_rate_x1000``, is at least 2,900, which leaves each port
one idle edge in 30.

Release 1.0 at a mask of 0xF
----------------------------

With every bit at 1, eligible equals free, the branch for a port that is not
eligible is never taken, and go[p] equals space[p] except while
last_waiting[p] is 1. Release 1.0 pushes the next wave's first record into the skid behind a last
record that waits at the pins, and the launch revision holds it in the launch
FIFO until that record transfers. While no port offers a last record with
lch_ready at 0 the arbiter therefore makes release 1.0's decisions, and the
block behaves exactly as release 1.0 at every core port (``rec_``, ``lch_``,
``sb_``). When one does, the next wave's first record waits in the launch FIFO
instead of the skid, so the slice's FIFO pops later, and a one-record wave no
longer frees its port before the held record transfers. Later waves may then
go to other ports, or launch at other edges, within the interface's rules. At
the AHB port only offset 0x24 differs. It reads the mask where release 1.0
read 0, and a write to it changes the mask and starts a configuration
handshake where release 1.0 ignored it.

Resets
------

The core's copy of the mask has no reset, like ENABLE and TIMEOUT. After a
core reset alone it keeps the value it had, and at power-up it is unknown,
until the first capture. No wave can meet that value, because a core reset
empties the block and rec_ready stays 0 until the first capture, which brings
the mask together with ENABLE. A core reset alone leaves the register as it
is, and the word sent again after the reset carries it.

An AHB reset alone returns LAUNCH_MASK to 0xF, and the hclk side sends the
reset values when the reset ends, while the core keeps running. Within the
configuration latency every port is enabled again. On a part with a port that
is never ready, a wave that starts on that port before software writes the
mask again stalls the block, so an AHB reset alone must be given only while
no record is in the block or offered to it. The Riez-RCO integration notes,
section AHB usage, give the procedure.

Sign-off of the launch revision
-------------------------------

Sign-off's equivalence check compares the final netlist with the
configuration's synthesized netlist. The flow synthesizes the patched copy
with the base's script, and that netlist is the launch revision's synthesized
netlist and the reference of its equivalence check. The revision is a layout
of its own, so its configuration keeps no [frozen] table. The mask adds no
port register. Its twelve flops are
the register on hclk, the holding register on the hold gate and the core's
copy on the capture gate, so they join the configuration crossing, and the
crossing, clock and slack checks of the launch revision cover them with it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - test=masked_port
     - Port 0 masked and lch_ready[0] at 0 from reset, spread traffic,
       FIGURE masked_port_rate_x1000. It catches an arbiter that ignores the
       mask.
   * - test=masked_flush
     - A lone wave after a flush with port 0 masked and low, which must
       launch on another port and let the flush and sb_idle complete.
   * - test=mask_change
     - The mask cleared on a port mid-wave and while waves wait, then a mask
       of 0 with a wave waiting, during which sb_idle must stay 0. It catches
       sb_idle built without the launch FIFOs' drained terms.
   * - test=launch_stall
     - Release 1.0's stall run, kept with its figures.
   * - test=ahb
     - The register map of the patched RTL, with LAUNCH_MASK at 0x24.

Sign-off's bench takes at most 12 runs, which release 1.0 already uses, so
each new run follows one of them in the same simulation (``+test=ahb
+then=masked_port``, ``+test=flush +then=masked_flush`` and
``+test=backpressure +then=mask_change``). Each also runs alone. The stall
run prints a third figure, stalled_port_masked_x1000, the launches of ports 1
to 3 after port 0 is masked while it still holds its wave: it is 0, because
the mask does not move a wave in flight.

Spare cells
===========

The launch revision is the next stepping's all-layer database, so any change
after its base layers are made must be possible in metal alone. The spare
revision therefore adds unused cells to the slice of ECO round 1 and to the
launch revision's routed top, with the function unchanged. A later fix is
built from these cells by rewiring them in metal, without adding, moving or
resizing a cell.

Spare group
-----------

Spares come in groups of 18 cells, laid next to each other. The kinds were
chosen so that a typical fix can be built inside one group: a small decode
from two-input gates and the AND-OR and OR-AND gates, a compare or parity bit
from the XOR, a new register or synchronizer stage from the scan flops, a
long wire from the strong buffer and a hold repair from the hold buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 38

   * - kind
     - cell
     - count
     - use
   * - inv
     - INVx1
     - 2
     - inversion, a polarity fix
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - decode and gating terms
   * - and2, or2
     - AND2x2, OR2x2
     - 1 each
     - decode and gating terms
   * - ao21, oa21
     - AO21x1, OA21x2
     - 1 each
     - a select or a set/hold term of a new register
   * - xor2
     - XOR2x1
     - 1
     - compare and parity
   * - buf
     - BUFx12f
     - 1
     - a wire across the strip's height (about 136 um at the top)
   * - hold
     - HB1xp67
     - 1
     - hold repair
   * - flop
     - SDFHx1
     - 2
     - a register or a synchronizer stage
   * - flopx2
     - SDFHx2
     - 1
     - a register with a heavier load
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 1 each
     - the group's constant inputs

Each kind takes the threshold that most of the level's cells of its function
have. That is RVT for every kind but the tie cells, which the design uses in
LVT only. The kit's hold buffer is not used by the design, so it takes RVT as
well.

A spare's inputs are tied to its group's tie cells and its outputs are left
open. TIELO drives the flops' D, CLK, SE and SI pins and the inputs of the
inverters, buffers and XOR (18 pins), and TIEHI drives the inputs of the
other gates (18 pins). A spare flop is therefore no sink of the clock tree
and is in no scan chain until a fix joins it to both. Every spare cell is
dont_touch, so that no repair sizes or removes it. Names start with
``spare_``, then the group and the kind, for example ``spare_g07_nand2_1`` and
``spare_g07_flop_0``, so that checks can exempt unused spares by the prefix.

Groups in a slice
-----------------

A slice has 15 groups, 270 cells or 1.03% of its 26,283 cells. The likely
fixes in a slice lie in the bucket counters (the intake's counts and the
scatter's write pointers), the intake and the emitter, so most groups are
placed over those units. The gates of the flattened netlist carry no unit
name, so the script finds each unit by its registers, cuts them into columns
of equal count and each column into rows of equal count, and places a group
at the median of each part. The scatter's part is taken between the two SRAM
sides. The SRAM channels hold the interface flops and hold buffers, and get
groups of their own placed the same way over every cell in the channel. The
spare stage prints each group's place.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - unit (registers) or area
     - groups
     - place
   * - intake (``u_intake``)
     - 2 x 2
     - middle band, mid-north under the ``in_`` pins
   * - scatter (``u_scatter``), between the SRAM sides
     - 2 x 2
     - middle band
   * - input buffer (``u_input_buffer``)
     - 1
     - north-west
   * - emitter (``u_emitter``)
     - 2 x 1
     - mid-south, over the ``out_`` pins
   * - channel of the arrival SRAMs
     - 1 x 2
     - west
   * - channel of the sorted SRAMs
     - 1 x 2
     - east

Groups at the top
-----------------

The top has rows only in its two corridors, since the gaps between slices
are narrower than twice the row halo, so every top group lies in a corridor.
The top's likely fixes lie where its control logic sits: the AHB slave, the
port skids and the ingress queues in the north corridor, and the launch
arbiter, launch ports and launch FIFOs in the south corridor, all near
mid-strip. Each corridor's mid-strip span is the range that holds the middle
90% of those units' registers, found by instance name. Groups are spaced evenly in the
span, and more sparsely in the outer spans from its edges to the corridor's
last logic cells toward the clock taps at the ends. The queues and launch
FIFOs are most of the spans' cells and spread the span groups evenly, so the
control units where a fix is likeliest get groups of their own, placed like a
slice's at the medians of equal parts of their cells: two over the AHB slave
and configuration receiver, two over the launch arbiter and launch ports, and
two over the arbiter's owner registers. The owner registers' outputs lie on
the top's worst setup paths, so a fix that reads them must find its first
gates beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 38 10 18 16

   * - corridor
     - mid-strip span (instances)
     - groups
     - outer spans
     - own groups
   * - north
     - ``u_ahb_slave``, ``g_port*``, ``g_slice*.u_queue``, ``u_config_receive``
     - 10
     - 4 west, 3 east
     - 2
   * - south
     - ``u_launch_arbiter``, ``g_launch*``, ``g_slice*.u_launch_fifo``
     - 4
     - 3 west, 3 east
     - 2 + 2

That gives 33 groups, 594 cells or 1.06% of the top's 55,948 cells. The first
metal-only change on this revision needs 12 flops, four in the south corridor
by the launch ports and eight in the north by the AHB slave, and about 80
gates, half of them in the south within 70 um of the launch ports, where the
four busy flags' OR trees read 40 register outputs.

Spare stage
-----------

The stage starts from a copy of each level's routed database with fill. It
takes the fill out, locks every start cell, creates the groups at their
planned places and legalizes them. It fails if a start cell moved or was
removed. The tie nets are routed incrementally, and fill is placed again
after them. The stage then runs the same final checks as the ECO rounds and
writes the level's hand-off files. The spare slice is a new master whose LEF
must equal that of ECO round 1, so that the top's wiring over the slices
stays legal, and the stage fails where it differs. The top reads the spare
slice's views and GDS.

At the top the stage also balances the scan chains. The floorplan check
holds the top's own registers on the core_clk chains within two of each
other. The launch layout's chains already lie within two (856 or 857), so
the stage moves none there, but it balances any start that breaks the rule.
All chains end side by side at the scan_out pins in the north corridor's
mid-strip, so the stage moves the last register of the longest chain to the
end of the nearest chain with the fewest, until the chains lie within two.
A moved register takes its scan link along, with its hold buffers, and the
register before it then drives the old chain's path to its port. Chain 14,
already the longest, and the hclk chain take none. No cell is added, moved
or resized for it: only the scan nets of the moved registers change, and
the equivalence proof holds scan_en at 0. The stage prints each move and the
worst setup and hold of the new links and of the ports' paths.

For the later metal change the stage writes ``spares.rpt`` beside the
database, with each spare's instance, master, group, place and the tie net
of each input. It also prints, for each kind, the largest distance from any
logic cell of the level to the nearest spare of that kind, and the level's
utilization (cells, taps and macros over the core) taken from its final
database.

Sign-off of the spare revision
------------------------------

Each level has its own configuration with the locked limits, the modes and
constraints of the launch revision at 869.5 ps and its own [frozen] table.
The frozen start is the database that the stage begins from, as the released
revision wrote it with fill: sign-off leaves fill out of its placement
check, so the fill that the stage takes out and places again is not counted
as moved. The table keeps ports, pins, pin order, outline, placement and
the clock tree. Sign-off counts every flop as a sink of the clock tree,
whatever drives its clock pin, so it reports the spare flops as added sinks
(45 in the slice, 93 at the top). They are the table's only exception. The
stage itself compares every clock net and its pins with the start's and
fails on a difference, so no real sink was added. The goals are a period of
at most 0.8695 ns and no start cell removed, resized or moved.

The spare cells leave the function unchanged, so the slice's netlist is
proved equal to the frozen RTL and the top's to the launch-patched RTL, by
the equivalence checker (make spare-equiv-slice and spare-equiv-top) and by
sign-off's equiv and rtl checks. Each equivalence target must fail on its
netlist with a spare inverter wired to a port's output buffer
(spare-equiv-slice-bad and spare-equiv-top-bad).

Figures of the spare revision
-----------------------------

The figures below come from the spare stage's run on the slice of ECO
round 1 and the launch layout. Distances are measured along x plus y, from the
centre of every logic cell of the level (fill, taps and macros left out) to
the centre of the nearest spare of the kind. At the top the largest distances
are those of the launch buses' repeaters toward the ends of the south
corridor, and in the slice those of the clock and port buffers at the
corners of the middle band.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - kind
     - slice, largest distance (um)
     - top, largest distance (um)
   * - inv
     - 39.5
     - 95.6
   * - nand2
     - 38.9
     - 95.4
   * - nor2
     - 39.9
     - 95.7
   * - and2
     - 39.0
     - 96.4
   * - or2
     - 38.3
     - 96.1
   * - ao21
     - 38.8
     - 96.0
   * - oa21
     - 39.1
     - 96.8
   * - xor2
     - 38.8
     - 96.6
   * - buf
     - 40.6
     - 96.7
   * - hold
     - 39.0
     - 97.1
   * - flop
     - 38.7
     - 97.6
   * - flopx2
     - 40.0
     - 97.9
   * - tielo
     - 39.5
     - 98.4
   * - tiehi
     - 40.3
     - 98.6

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice
     - top
   * - spare cells (groups)
     - 270 (15)
     - 594 (33)
   * - start cells moved, resized or removed
     - 0
     - 0
   * - utilization, cells, taps and macros over the core
     - 54.2% (54.0% at the start)
     - 71.6%, the slices counted as macros
   * - worst setup, slow corner, before and after (ps)
     - +5.3, +5.1
     - +14.5, +14.4
   * - worst hold, slow corner (ps)
     - +26.3, +26.4
     - +22.7, +22.8
   * - worst setup, fast corner (ps)
     - +202.8, +202.6
     - +200.4, +200.4
   * - worst hold, fast corner (ps)
     - +11.3, +11.3
     - +9.7, +9.7

Timing is the stage's own, at 869.5 ps on extracted parasitics, before the
spares are added and after the final fill. The slice's timing after the
stage equals the start's within 0.2 ps, and so does the top's. The top is timed on the spare
slice's views in both cases. The slice's utilization lies within 3 points of
the 52% that the statement of work sets for the partition.

Metal revision
==============

In the launch revision a wave in flight completes on its port even after
software masks the port, and a port that falls not ready in the middle of a
wave stops the block. Software sees neither, so it cannot tell when a masked
port has drained or which port holds a stalled wave. The metal revision
adds a read-only field that shows it, STATUS[7:4] LAUNCH_BUSY, and a field
that tells the revision apart, PARAMS[15:12] REVISION. Everything else
behaves exactly as in the launch revision. The change is the first
metal-only change on the spare revision's database, so it is kept to what
spare cells can build: twelve flops, an OR per port and five bits of the AHB
read mux. Its RTL is the launch revision's with ``eco/metal/rtl.patch``
applied after the launch patches, on a copy (``make metal-src``).

Launch busy flags
-----------------

Port p is busy while it owns a wave or still holds one of its records in its
output stage. Ownership runs from the grant to the cycle that pops the wave's
last record from the launch FIFO, or to the edge at which the port gives up a
wave that has not started (see Launch revision), and the output stage then
holds that last record in lch_data (lch_valid) or in the skid behind it
(skid_valid) until it transfers. So each port gets one flop beside its output
stage in ``rco_launch_port``::

    launch_busy <= (|owner) | lch_valid | skid_valid

Ownership alone is not enough. With lch_ready low, the arbiter releases a
port once it has pushed the last record into the two-entry stage, and a port
masked at that point would read idle with two records still waiting
(Riez-RCO design review, R25).

The flag is loaded only from flop outputs: the port's owner register in the
arbiter and the stage's two valid flops. The crossing then starts at a flop,
never at gates. At a hand-over from one wave to the next, one owner bit falls
as another rises at the same edge, and an OR of gates could pulse low for
the first synchronizer stage to catch. The owner registers' next-state nets
are not used either, because they lie on the top's worst setup ends, which a
metal-only change cannot resize. The cost is one core_clk edge of latency.

The flag has no reset term. Its inputs are all reset (the owners by reset_n,
the valids by the port reset), so it is 0 from the edge after they are, and
the revision needs no spare gate for it. The check of known outputs after
reset does not look at ahb_hrdata, and the equivalence checker matches the
flop by name from matching start states.

Each bit crosses on its own through a two-flop synchronizer (``rco_sync``) in
the AHB slave, and the STATUS read mux takes bits 7:4 from the second stages.
The four bits are independent levels, so no bit needs to agree with another
in one read. REVISION is a constant 1 in the PARAMS read mux.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - register (p = 0 to 3)
     - clock
     - next state
   * - ``g_launch[p].u_port.launch_busy``
     - core_clk
     - ``|owner[p] | lch_valid[p] | skid_valid[p]`` of port p
   * - ``u_ahb_slave.g_launch_busy[p].u_launch_busy_sync.meta``
     - hclk
     - ``g_launch[p].u_port.launch_busy``
   * - ``u_ahb_slave.g_launch_busy[p].u_launch_busy_sync.q``
     - hclk
     - ``meta`` of the same synchronizer
   * - ``u_ahb_slave.ahb_hrdata[4 + p]`` (existing)
     - hclk
     - the STATUS read loads ``q`` of synchronizer p
   * - ``u_ahb_slave.ahb_hrdata[12]`` (existing)
     - hclk
     - the PARAMS read loads 1

The busy flags sit with the launch ports in the south corridor and the
synchronizers with the AHB slave in the north corridor, so each flag's wire
crosses the strip's height with no row in between. It is driven as one net
from its corridor and has the constraint of every other crossing,
set_max_delay of one core_clk period with -ignore_clock_latency. The
constraints already apply it to every path between the two clocks, so they
do not change.

Busy latency
------------

A port's state changes at a core_clk edge t. The latest read to miss the
change is bounded by these steps, at 1.15 GHz:

.. list-table::
   :header-rows: 1
   :widths: 58 22 20

   * - step
     - bound
     - at 1.15 GHz
   * - the busy flop loads the new state
     - 1 core_clk period
     - 0.870 ns
   * - its wire reaches the first stage (crossing constraint)
     - 1 core_clk period
     - 0.870 ns
   * - the first stage samples it, at the next hclk edge, or at the one
       after when it resolves a metastable sample to the old value
     - 2 hclk periods
     - 5.000 ns
   * - the second stage
     - 1 hclk period
     - 2.500 ns
   * - the read data register, at the hclk edge that ends the read's
       address phase
     - 1 hclk period
     - 2.500 ns
   * - every read whose address phase ends at or after
     - 2 Tcore + 4 Thclk
     - 11.739 ns

The other way round, the flop loads at t + Tcore, the first stage samples at
an hclk edge after that, and two more hclk edges pass before the read data
register. No read whose address phase ends before t + Tcore + 2 Thclk
(5.870 ns) can show the change. The interface document gives both bounds,
and the testbench checks every STATUS read against the window between them.

Software that clears a port's mask bit waits for the configuration latency
(53.9 ns) for the core to take it, one core_clk period for the arbiter's
first grant with it, and then the busy bound, 67 ns in all. A read of 0
after that shows a drained port, because a masked port that is idle takes no
new wave.

Sign-off of the metal revision
------------------------------

``signoff/riez_rco_metal.toml`` signs off the metal revision with the same
locked limits, modes and constraints as the launch revision at 869.5 ps. Its
design is the metal copy (``eco/metal/design.json``), its synthesized netlist
is that of the metal copy by the same script and register policy
(``make metal-synth``), and its slice is the spare slice. The busy flags
join the crossings as synchronizer crossings.

Sign-off's bench takes twelve runs, which the launch revision already fills,
so the new runs follow short runs of release 1.0 in one simulation, as the
launch revision's do. Each also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it checks
   * - test=handover, then=busy_spread
     - Spread traffic at changing rates, lch_ready and batch timeouts, with
       1,200 STATUS reads at random hclk edges. Every bit of every read must
       equal its port's state after some edge within the read's latency
       window, and each port must read both 0 and 1 at least 20 times.
   * - test=drop, then=busy_mask
     - Each port in turn carries a wave alone at lch_ready 10% and is masked
       once the wave shows. LAUNCH_BUSY[p] reads 1 until the wave's last
       transfer could show, 0 from the busy bound on, and stays 0 while other
       ports carry the traffic that follows.
   * - test=reset_counter, then=busy_held
     - Each port in turn, alone enabled and with lch_ready at 0, takes a
       wave of two or three records and is masked once its last records
       wait in its output stage. LAUNCH_BUSY[p] reads 1 through each single
       transfer until the last one, and then falls as in busy_mask. It fails
       when the flag comes from ownership alone.
   * - test=backpressure, then=mask_change
     - Release 1.0's stall run, kept with its figures. Once the block has
       stopped behind lch_ready[0] at 0, and again after port 0 is masked,
       LAUNCH_BUSY reads 0x1 in every read over 200 edges.
   * - test=ahb, then=masked_port
     - The register map with PARAMS at 0x0000_1740 (REVISION 1).

The runs that a testbench check defines judge what the pins show. A port's
state at the pins is busy after an edge when lch_valid is 1 or its wave is
open (some record of it launched, not yet the last). A grant can come up to
three edges before its first record shows at lch_valid, so those edges may
read either way, as may the edges of a core reset and the four after it.
Every STATUS read of the metal bench draws no random number, so that the
stall run's traffic, and its figures, stay those of the launch revision.

The new terms get planted faults, because sign-off's sample of mutants may
draw none in them. Each is a patch in ``tests/cases/`` on the metal copy and
must fail the run named beside it in the configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - caught by
   * - the flag from ownership alone
     - test=reset_counter, then=busy_held
   * - the flag without the lch_valid term
     - test=reset_counter, then=busy_held
   * - the flag taken from gates, not a flop
     - test=reset_counter, then=busy_held
   * - the first synchronizer stage bypassed
     - test=drop, then=busy_mask
   * - STATUS taken from the first stage
     - test=drop, then=busy_mask
   * - the first stage stuck at 1
     - test=drop, then=busy_mask
   * - the second stage stuck at 0
     - test=reset_counter, then=busy_held
   * - STATUS bits 4 and 5 swapped
     - test=reset_counter, then=busy_held
   * - STATUS bit 7 stuck at 0
     - test=reset_counter, then=busy_held
   * - REVISION reads 0, REVISION reads 2
     - test=ahb, then=masked_port

Metal-only change
=================

The metal revision is the first change on the spare revision's tapeout
database. It adds the launch busy flags and the revision field with no cell
added, removed, resized or moved and with fill unchanged, so only the metal
and via masks differ.

Cones from spare cells
----------------------

The patched RTL is synthesized with the same script and register policy, and
that netlist is the revision's reference. The changed cones are written as
next-state expressions over existing registers and input ports in a cone file
beside the patch script, one line per register: the busy flag of each port,
both stages of each synchronizer, and read data bits 4 to 7 and 12, which
take their old next state ORed with the STATUS or PARAMS read term. The RTL
leaves a counter read of an index above 4 undefined, which no read reaches;
the synthesized netlist loads 0 there into read data bits 6 and 8 to 10,
where the start loads another value, so those bits' old next state is
cleared by a term of the counter load and the index, and every other bit
keeps the start's fill. The script checks each expression against the synthesized netlist on random
values before it lays anything out, so a wrong line stops the change.

Where the layout already has a net with the value of a term, or of its
complement, the term takes that net. The rest is mapped onto the spare kinds
as two-input gates, with the polarity of every net chosen for the fewest
cells (a register gives only QN, so a flag read positive needs an inverter,
and an XOR with one input tied high serves as one). The AND-OR and OR-AND
gates stand in for AND and OR gates with their third input tied. Each cell
is laid onto the free spare of a fitting kind nearest to its loads, from the
registers back to the leaves. The strong buffer of each busy flag sits beside
the flag's register in the south corridor and drives the flag's wire across
the strip's height to the first synchronizer stage in the north as one net.
That crossing is bounded by the one core_clk period that the constraints give
every crossing between the clocks. The patched layout is simulated against
the synthesized netlist on a second seed, and the equivalence checker and
sign-off then prove it.

Clock and scan joins
--------------------

A new register joins an ungated leaf net of its own clock (core_clk for the
busy flags, hclk for the synchronizers), that is a leaf that only buffers
connect to the clock port. The leaf of a configuration hold gate or any other
clock gate never takes one. Skew through the hierarchy was 79.3 ps at the
1.15 GHz top against the 100 ps limit when the change was planned, so
20.7 ps were left, and a register 130 um from the other sinks of its leaf
had added 24 ps, about 0.18 ps per um. We allow half of what is left, so
every new register must lie within 50 um of every other sink of the leaf that
it joins (about 9 ps), and the patch chooses the leaf whose farthest sink is
nearest. The spare flops for the new registers are chosen next to the
existing registers that they stand beside, the launch ports' output stages
and the AHB slave's synchronizers, so that such a leaf exists.

The design is full scan, so each new register also joins a chain of its own
clock. It goes in behind the nearest register of that clock whose scan output
feeds the next scan input directly, with that register's scan enable. A
core_clk register never joins chain 14, which is already the longest. The
next register of the chain may sit on a leaf that is clocked later, so the
new register's scan output reaches it through the nearest free spare hold
buffer. The chains are rewired in metal like the cones, and the run record
gives their lengths before and after.

Verification plan
=================

A reference model, written from this document and the interface document,
predicts every launched wave from the records that reach each slice. The
self-checking top-level testbench (``rco_tb``) is written from the interface
document, not from the RTL. Each run selects a test with
``+test=NAME``, ends with ``BENCH PASS`` or ``BENCH FAIL``, and checks on every
run that every accepted record that is not dropped is launched exactly once,
in a legal wave, keeping the orders that the interface document promises.
The runs together stay under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - test=workload
     - All four ports at every edge, slots uniform over the valid nodes.
       Prints FIGURE spread_rate_x1000 (goal 4,000) and gives the activity
       for power.
   * - test=single
     - All ports to one slice with waves of 8 records or fewer. Prints
       FIGURE single_rate_x1000 (goal 1,000), and checks each port's share
       and the longest wait for ready.
   * - test=roundrobin
     - Nodes in round-robin order into one slice at the chosen BUCKETS,
       which must still run at one record per cycle. Full batches in
       round-robin and random order into every slice, whose row phase and
       sorted point must stay within the scatter bound (FIGURE
       scatter_rows_cycles and scatter_sorted_cycles).
   * - test=backpressure
     - Random and long lch_ready gaps, lch_valid and data held until the
       transfer, waves whole on each port. Then spread traffic with
       lch_ready[0] held at 0, counting the launches of the other three
       ports (FIGURE stalled_port_launched_x1000 and
       stalled_port_settled_x1000).
   * - test=flush
     - Flush in the cycle after an acceptance and in the cycle of the 512th
       record, merged flushes, timeout boundaries, enable off and on, sb_idle
       never 1 while a record is unlaunched. Waves of every slice held in
       the launch FIFOs by lch_ready at 0 and let out a few records at a
       time, with sb_idle low until the last has left.
   * - test=handover
     - Odd partial batches, a record in the closing cycle, batches closed
       back to back by flush, round-robin partial batches whose skids are
       still full at the end of the rows.
   * - test=drop
     - Slots with a bucket of BUCKETS or more among valid ones, never
       launched, counted in DROPPED and ACCEPTED.
   * - test=ahb
     - Register map, reset values, byte lanes, unmapped addresses,
       read after write, wait-state bounds, counters against the scoreboard.
   * - test=reset_traffic
     - Each reset alone and both together in mid-traffic, at their minimum
       lengths, with random inputs during the first reset, with a record
       offered and AHB accesses in the first cycle after each reset ends.
   * - test=reset_config
     - A core reset, an AHB reset and both in each cycle of a configuration
       handshake, after odd and even write counts. The core's behaviour must
       match the values that read back.
   * - test=reset_counter
     - The same resets in each cycle of a counter read. A read returns the
       whole count or 0, never a mixture.
   * - test=slices
     - Every slice through bucket groups, the scatter bound as seen at the
       launch ports, flush markers behind a backlog, port shares, a TIMEOUT
       change at one edge and a core reset with full skids. A lone record
       from every record port into every slice must reach its arrival bank
       at edge 6 (FIGURE arrival_latency_cycles).

The testbench may not reach inside the design, so the SRAM model counts every
access into a package of the testbench (``rco_tb_sram``), which the runs judge
against section SRAM accesses:

* Between two points at which the block is drained, with no core reset between
  them, the SRAM writes and the reads of a row that holds an unread record each
  equal twice the number of launched records, and no record is overwritten
  before it is read.
* At every edge, a read of a row that holds no unread record meets a record
  read of the same row. The counts are totals over every SRAM of every slice,
  so a record read of that row in any SRAM satisfies it.
* From the sixth edge of a core reset until the release, no SRAM is enabled and
  no SRAM pin changes.

The checks that time records inside a slice use a word log. While a run asks
for it, the SRAM model also puts each word that it writes or reads into the
same package, and the testbench matches the words to the records that it sent.
The sign-off runs the testbench at the BUCKETS of the package only, so make
check-buckets runs all twelve runs on a copy of the RTL at 32 and at 128
buckets. Its bad case (make check-buckets-bad) gives that copy four-entry
skids at 32 buckets and must fail.

Beyond the bench, sign-off checks timing, crossings and the port budgets, and
the project's own scripts run a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, and
flat timing across the hierarchy.

RTL freeze
==========

The RTL of both levels (``rtl/``) is frozen as of commit dfbe583, its last
change, which guards the slices' assertions against a start with no reset.
The whole sign-off of each level passed on that RTL (SIGNOFF PASS), with
coverage and mutants among its checks. From here on a change to ``rtl/``
needs a reason from a sign-off report, a review or a failing test, and its
commit names that reason.

Netlist freeze
==============

The netlists and routed databases of the base revision are frozen as of
commit 6a3d6ed. A ``make signoff`` on a clean checkout of that commit rebuilt
both levels to GDS, and the 1.15 GHz timing ECO starts from exactly those
databases. The slice's layout is the one of the RTL freeze, and the top's was
last changed by commit 0595961 (the port register reference and the hold
margin at the slice outputs). Later commits give both the same DEF and
netlist, byte for byte. From here on the base's flow, constraints and settings change only with a
reason from a sign-off report or a failing check, named in the commit, and the
1.15 GHz revision changes only through the ECO rounds in ``eco/``.
