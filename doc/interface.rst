==================
Riez-RCO interface
==================

Riez-RCO takes 64-bit record descriptors from the shader export fabric on four
record ports, gathers them into batches per slice, sorts each batch by node,
and hands the records to the workgroup dispatcher on four launch ports as
waves of up to 32 records of one node. Control and status sit behind a 32-bit
AHB-Lite slave. This page gives what can be seen at the ports and registers,
completely enough to write a testbench from. The specification explains how
the block is built.

Clocks and transfers
====================

core_clk runs at 1.10 GHz (909 ps) in the base revision and at 1.15 GHz
(870 ps) in the ECO, launch and metal revisions. The launch revision is the
ECO revision with a launch port mask (register LAUNCH_MASK). The metal
revision is the launch revision with two read-only fields added,
STATUS.LAUNCH_BUSY and PARAMS.REVISION, and behaves exactly as the launch
revision everywhere else. This page holds for every revision except where it
names one, and what it says of the launch revision holds for the metal
revision too. With LAUNCH_MASK at 0xF the launch revision behaves exactly as
the ECO revision at every port other than the AHB-Lite slave, as long as no
launch port offers the last record of a wave with its lch_ready at 0. While
one does, that port's next wave waits for the transfer (see Launch port
mask), so which port carries a later wave, and when, may differ within the
rules of this page. hclk runs at
400 MHz (2.5 ns) and is asynchronous to core_clk. Both run at 10 ns in scan
shift. Every port belongs to one of the two clocks, as the tables below say.

An *edge* is a rising edge of core_clk unless hclk is named. A transfer on a
valid/ready port happens at an edge where valid and ready are both 1. Record
and launch inputs arrive up to 40% of the period after the edge, sideband and
AHB inputs up to 50%, so a testbench drives its inputs shortly after an edge
and samples outputs just before the next one.

BUCKETS is a package constant (``rco_pkg::BUCKETS``, now 64, legal 32 to 128)
and can also be read from the PARAMS register. A *node* is a 10-bit slot.
Its slice is slot[2:0] and its bucket is slot[9:3].

Ports
=====

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - core_clk
     - in
     - 1
     - core clock
   * - hclk
     - in
     - 1
     - AHB-Lite clock
   * - core_rst_n
     - in
     - 1
     - core domain reset, active low, asynchronous at the pin (synchronized inside)
   * - scan_en
     - in
     - 1
     - scan shift enable, held at 0 in functional operation
   * - scan_in
     - in
     - 16
     - scan chain inputs, ignored in functional operation
   * - scan_out
     - out
     - 16
     - scan chain outputs, of no meaning in functional operation (0 in RTL)

Record ports (core_clk)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - rec_valid
     - in
     - 4
     - bit p offers a descriptor on port p
   * - rec_ready
     - out
     - 4
     - bit p: port p accepts at the next edge (driven by a flop)
   * - rec_data
     - in
     - 256
     - port p uses bits 64p+63 to 64p

Launch ports (core_clk)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - lch_valid
     - out
     - 4
     - bit p offers a record on launch port p (driven by a flop)
   * - lch_ready
     - in
     - 4
     - bit p: the dispatcher takes port p's record at the next edge
   * - lch_data
     - out
     - 256
     - port p uses bits 64p+63 to 64p (driven by flops)
   * - lch_last
     - out
     - 4
     - bit p: this record is the last of its wave (driven by a flop)

Sideband (core_clk)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - sb_flush
     - in
     - 1
     - flush request, a level sampled at every edge
   * - sb_idle
     - out
     - 1
     - no accepted record waits for launch and no flush is pending (see
       Flush, enable and idle). Driven by a flop

AHB-Lite slave (hclk)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ahb_hresetn
     - in
     - 1
     - reset of the hclk domain, active low, released synchronously to hclk (HRESETn)
   * - ahb_hsel
     - in
     - 1
     - slave select
   * - ahb_haddr
     - in
     - 32
     - address, bits 7:0 decoded
   * - ahb_htrans
     - in
     - 2
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - 1 for a write
   * - ahb_hsize
     - in
     - 3
     - transfer size (0 byte, 1 halfword, 2 word)
   * - ahb_hburst
     - in
     - 3
     - ignored
   * - ahb_hprot
     - in
     - 4
     - ignored
   * - ahb_hwdata
     - in
     - 32
     - write data, in the data phase
   * - ahb_hready
     - in
     - 1
     - HREADY of the bus
   * - ahb_hreadyout
     - out
     - 1
     - 0 inserts a wait state
   * - ahb_hresp
     - out
     - 1
     - always 0 (OKAY)
   * - ahb_hrdata
     - out
     - 32
     - read data, valid in the last cycle of a read's data phase

Descriptor and launch formats
=============================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - bits in a 64-bit word
     - meaning
   * - slot
     - 63:54
     - node. Slice is slot[2:0], bucket is slot[9:3]
   * - pointer
     - 53:6
     - record pointer, passed through unchanged
   * - size
     - 5:0
     - record size, passed through unchanged

A launched record has the same format as the descriptor it came from, and all
64 bits are equal to those accepted. The block carries only the bucket inside
and rebuilds the slot from the bucket and the slice number at launch.

Record ports
============

A descriptor is accepted at an edge where rec_valid[p] and rec_ready[p] are
both 1. rec_ready[p] never depends on rec_valid[p] in the same cycle, and
rec_ready may fall without a transfer. A source may change or withdraw a
descriptor that has not been accepted, because the block takes no notice of
it until the transfer.

rec_ready[p] is 1 only while all of these hold: the core is out of reset and
configured, CTRL.ENABLE as last delivered to the core is 1, no flush is
pending, and port p's two-entry input buffer has room.

Drop rule
---------

A descriptor whose bucket (slot[9:3]) is BUCKETS or more is accepted as usual,
counted in ACCEPTED and DROPPED, and then discarded. It takes no room in the
input buffer. It never reaches a slice, takes no place in a batch and is never
launched. At BUCKETS = 64 every slot from 512 to 1023 is dropped. At
BUCKETS = 128 nothing is dropped.

Batches
=======

Every other record goes to slice slot[2:0]. The records of one record port
reach a slice in the order in which that port accepted them. The order at the
slice between records of different ports is free, because ports compete for
the slice's ingress queue.

A slice gathers its records into batches in the order in which they reach it.
A batch closes, and a new one opens, at the first of these events:

* Its 512th record arrives, so a batch closed by count holds exactly 512
  records.
* TIMEOUT is not 0 and T = TIMEOUT edges have passed since its first record
  arrived. The record that arrives at that edge still belongs to it.
* A flush reaches the slice while the batch holds at least one record.

A batch that has closed is sorted by bucket and launched, while later records
fill the next batch. A batch is never launched before it closes. A flush that
finds the slice's open batch empty does nothing.

With no contention (one record port feeding a slice, its queue not full, and
at most one earlier batch of the slice not yet launched), the path from
acceptance to the slice has a fixed length. A batch closed by timeout then
holds exactly the records accepted from its first record's acceptance a0 to
edge a0 + T, inclusive. Under contention a record can wait on its way, so the
boundary is known only up to that wait. A slice takes T when a batch's first
record arrives and keeps it for that batch, so a TIMEOUT change never affects
an open batch. A batch uses the new value when its first record arrives 4 or
more edges after the core takes it (Configuration latency).

For checking, each close is given a reference edge: the acceptance of the
512th record, a0 + T for a timeout, or the edge at which the flush was taken
(below). No record of a batch is launched at or before its reference edge. In
a block that holds no other record from the reference edge until that batch's
last launch, with every lch_ready at 1, every record of a batch of n records
has been launched within 2n + 96 edges after the reference edge.

Waves
=====

Within a batch, the records of each node form one run, in the order in which
they reached the slice. The run is cut into waves of 32 records from its
start, and the remainder, if any, forms the last wave. A node with 70 records
in one batch therefore gives waves of 32, 32 and 6 records, in that order
within the run. A wave never holds records of two batches, so a node that
appears in two batches gives at least two waves.

Launch ports
============

A record is launched at an edge where lch_valid[p] and lch_ready[p] are
both 1. Once lch_valid[p] is 1, it stays 1, and lch_data and lch_last of port p
stay unchanged, until the transfer. A core reset is the only exception.
lch_ready may change at any time and may be 1 with lch_valid at 0.

Each launch port carries whole waves. Between the first and the last record
of a wave, port p carries no record of any other wave, although lch_valid[p]
may be 0 for some cycles in between. lch_last[p] is 1 on the last record of
each wave and 0 on every other. Every record of a wave has the same slot. Two
waves on one port may follow each other with no idle cycle, from one slice or
from two.

A port held not ready keeps its wave. If lch_ready[p] stays 0 while port p
carries a wave, the rest of that wave and its slice wait. Once the slice's
ingress queue is full, a record port whose input buffer holds a record for
that slice stops, and with traffic spread over the slices that soon stops
every record port. The block resumes when lch_ready[p] rises, and no record
is lost.

Launch port mask (launch revision)
----------------------------------

Bit p of LAUNCH_MASK decides whether launch port p may start a wave. A wave
starts on port p when its first record enters the port's output stage (the
two-entry stage behind the ``lch_`` pins). That happens only while the mask
that the core holds has bit p at 1, and only once no earlier wave's last
record waits at port p's pins. The first record may enter at the edge at
which that last record transfers, so waves on a port still follow each other
with no idle cycle while lch_ready is 1. A port's output stage therefore
never holds records of two waves.

The block chooses a port for a slice's next wave when the previous wave's
last record leaves the slice's launch FIFO. If the port's bit clears before
that wave has started, the port gives the wave up and another enabled port
takes it. A wave that has started completes on its port whatever the mask
does meanwhile, so the rules above hold unchanged. Once a cleared bit has
reached the core (configuration latency), port p finishes the one wave that
it carries (the wave whose records are in its output stage or at its pins,
or one that has started and not yet ended) and then offers no record until
the bit is set again. Its lch_ready is then ignored. A set bit lets the port
take a wave in the same way, with no loss and no reordering within a wave.

With LAUNCH_MASK at 0 no wave starts. Waves already on a port complete, and
every other accepted record waits, so sb_idle stays 0 while any such record
is in the block. The record ports still accept until the block is full, and a
flush is still taken and passed to the slices, after which rec_ready returns,
but sb_idle does not rise until a port is enabled and the records have left.

The mask does not help a wave already in flight. Clearing bit p does not move
a wave that port p carries, so a port whose lch_ready falls during a wave
stalls the block as described above, whatever the mask. The mask is for a
port that is known to stay not ready, whose bit must be cleared before any
wave starts there. LAUNCH_MASK returns to 0xF with ahb_hresetn, which enables every
port again (see Resets).

Launch busy flags (metal revision)
----------------------------------

STATUS[7:4] (LAUNCH_BUSY) shows which launch ports hold a wave. Bit p is 1
while port p owns a wave, that is from the arbiter's grant until the wave's
last record has left the launch FIFO or the port gives the wave up, and while
any record of a wave is still in port p's output stage, offered at the
``lch_`` pins or waiting behind them. It is 0 once the port owns no wave and
its output stage is empty, for example after the last record of its last
wave has transferred and no new wave has been granted. A port that carries
waves back to back therefore reads 1 throughout, and a masked port that has
carried a wave reads 0 only once the wave's last record has transferred.

Each bit is a core_clk level that reaches STATUS through a synchronizer of
its own, so the four bits of one read may come from different core_clk
edges, and a read shows a change of the port's state only after a delay.
A port's state after core_clk edge t is seen by every STATUS read whose
address phase ends at an hclk edge at or after t + 2 x Tcore + 4 x Thclk,
and by no read whose address phase ends before t + Tcore + 2 x Thclk. In
between, a read may return the old or the new state. At 1.15 GHz these bounds
are 11.739 ns and 5.870 ns. A read whose address phase ends at hclk edge T
thus returns for each port the state that it had after some core_clk edge
between T - 11.739 ns and T - 5.870 ns.

With LAUNCH_MASK, the flags tell software when a masked port has drained and
which port holds a stalled wave:

* Software clears bit p of LAUNCH_MASK and reads STATUS until LAUNCH_BUSY[p]
  reads 0. A read of 0 that starts 67 ns or more after the write's data
  phase shows that the port has drained: its last record has transferred,
  and it carries no record until bit p is set again. The 67 ns are the
  configuration latency (53.9 ns at 1.15 GHz), one core_clk period in which
  the arbiter takes the new mask, and the busy bound.
* When the block has stopped (STATUS.IDLE at 0, no counter moving), a port
  whose bit reads 1 holds a wave that its lch_ready keeps back, and the
  ports whose bits read 0 wait for work. For example, with lch_ready[0] held
  at 0 under spread traffic, the block stops with LAUNCH_BUSY reading 0x1.

Orders kept and free
--------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - order
     - rule
   * - records within a wave
     - kept: the order of arrival at the slice, so two records of one node
       from one record port in one wave keep their acceptance order
   * - records of one port and one slice across batches
     - kept: a record belongs to the same batch as any record accepted before
       it on that port for that slice, or to a later one
   * - records of different ports within a run
     - free (set by contention at the ingress queue)
   * - waves of one slice on one launch port
     - kept: the order in which the slice emits them
   * - waves of one slice, between launch ports
     - free (a later wave can overtake while an earlier one is held by
       lch_ready)
   * - waves of different slices
     - free
   * - which launch port carries a wave
     - free, among the ports that the core's mask enables at the edge at
       which the wave starts, when its first record enters the port's
       output stage (launch revision)

Flush, enable and idle
======================

A flush is requested by sb_flush at any edge where it is 1, or by a write of
1 to CTRL.FLUSH. The write takes effect at one edge within the
configuration latency (see Configuration latency), and that edge counts as
the flush edge. A flush taken at edge t closes, in every slice, the batch that
holds the records accepted at or before t, if that batch holds any record.
Records accepted at t + 1 or later go to later batches. A record accepted at
the same edge as the flush therefore belongs to the flushed batch.

rec_ready is 0 at edge t + 1 and stays 0 until the flush has been passed to
every slice, which takes longer when a queue is full. Further flush requests
while one is pending merge into it, and so does a request at the edge at
which the markers are written, because every record accepted so far is
already ahead of them. A flush reaches the slices behind
every record accepted before it and ahead of every record accepted after it,
so it never waits for a timeout. sb_flush is ignored while the core is in
reset.

CTRL.ENABLE = 0 holds every rec_ready at 0 once the core has taken the value.
Records already accepted are sorted and launched as usual, and a partial
batch still closes by timeout or flush. Writing 1 lets the ports accept again.
One write of CTRL sets ENABLE and requests a flush together (0x2 disables and
flushes, 0x3 flushes and stays enabled), and both take effect at the same edge.

sb_idle is 1 only when every accepted record that was not dropped has been
launched and no flush is pending. If such a record is accepted at edge t,
sb_idle is 0 from edge t + 1 until the record is launched, and a flush
requested at edge t holds it at 0 from edge t + 1 until the flush has been
passed to every slice. Every acceptance, a dropped one included, holds
sb_idle at 0 at the next edge. sb_idle rises no later than 16 edges after the
block has become empty, if nothing is accepted or requested in between.
After a flush requested at edge t on an empty block it rises by edge t + 16.
Once core_rst_n has fallen, sb_idle is 0 after the fifth edge until the
reset ends, and rises within 16 edges after that, because the block is then
empty.

AHB-Lite slave
==============

A transfer starts at an hclk edge where ahb_hsel, ahb_htrans[1] and ahb_hready
are 1. IDLE and BUSY transfers get a zero-wait OKAY response. Bursts are taken
as single transfers. ahb_hresp is always 0. Addresses decode on ahb_haddr[7:2].
A byte or halfword write updates only its byte lanes (selected by
ahb_haddr[1:0] and ahb_hsize). Reads return the whole word. Unmapped addresses
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - wait states (ahb_hreadyout low)
   * - every write
     - none. The register changes at the hclk edge that ends the data phase
   * - read of CTRL, TIMEOUT, STATUS, PARAMS, LAUNCH_MASK or an unmapped
       address
     - none
   * - read of a counter, core running
     - at most 8 hclk plus 8 core_clk cycles (11 hclk cycles at 1.10 and
       1.15 GHz). Reads take 3 to 6 in practice, the most when the previous
       read's handshake is still returning
   * - read of a counter, core_rst_n low for at least 5 hclk cycles at the
       start of the address phase
     - at most 4 hclk cycles, and the read returns 0

A read returns every earlier write, including one whose data phase coincides
with the read's address phase.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - rw
     - 0x0000_0001
     - [0] ENABLE, [1] FLUSH (write 1 to request a flush, reads 0)
   * - 0x04
     - TIMEOUT
     - rw
     - 0x0000_0800
     - [15:0] batch timeout in core_clk cycles, 0 for never
   * - 0x08
     - STATUS
     - ro
     - see fields
     - [0] IDLE (sb_idle), [1] CORE_RESET (the core is in reset or not
       configured yet), [7:4] LAUNCH_BUSY (bit p: launch port p holds a
       wave, see Launch busy flags). Metal revision only. The other
       revisions read 0 in bits 7:4. IDLE and CORE_RESET cross through
       synchronizers of their own. A read whose address phase ends at hclk
       edge T returns sb_idle, and whether the core is configured, as they
       were after some core_clk edge between T - (Tcore + 4 x Thclk) and
       T - 2 x Thclk
   * - 0x0C
     - PARAMS
     - ro
     - 0x0000_0740, metal revision 0x0000_1740
     - [7:0] BUCKETS, [11:8] number of slices less one (7), [15:12]
       REVISION, 1 in the metal revision and 0 in every other revision
   * - 0x10
     - ACCEPTED
     - ro
     - 0
     - records accepted, dropped ones included
   * - 0x14
     - DROPPED
     - ro
     - 0
     - records dropped for a bucket of BUCKETS or more
   * - 0x18
     - BATCHES
     - ro
     - 0
     - batches closed, all slices
   * - 0x1C
     - WAVES
     - ro
     - 0
     - waves launched (transfers with lch_last = 1)
   * - 0x20
     - LAUNCHED
     - ro
     - 0
     - records launched
   * - 0x24
     - LAUNCH_MASK
     - rw
     - 0x0000_000F
     - [3:0] bit p at 1 lets launch port p take new waves. Launch and metal
       revisions only. The base and ECO revisions read 0 here and ignore
       writes

Unlisted bits read 0 and ignore writes. The PARAMS reset value is for
BUCKETS = 64. CTRL, TIMEOUT and LAUNCH_MASK are reset by ahb_hresetn. A
LAUNCH_MASK write takes effect only through byte lane 0. The counters are 32
bits wide, wrap at 2^32, sit in the core domain and are cleared by core_rst_n.

Counters
--------

The counters follow the ports a little late. A transfer at edge t shows in
ACCEPTED, DROPPED, WAVES or LAUNCHED from edge t + 1, and a batch that a slice
closes at edge t shows in BATCHES from edge t + 3. Every counter read takes a
new snapshot of all five counters at one core_clk edge between the start of
the read's address phase and the end of its data phase, and returns the
addressed one. A snapshot holds the exact values of one edge, so a read lies
between the count 16 edges before its address phase and the count at the end
of its data phase. When sb_idle has been 1 for 16 edges and nothing has been
accepted since, every counter is exact.

Configuration latency
=====================

CTRL, TIMEOUT and LAUNCH_MASK are read back at once from the hclk side, and
reach the core together through a handshake. The core takes a written value
no later than 16 hclk cycles plus 16 core_clk cycles after the hclk edge that
ends the write's data phase. When writes follow each other faster than that,
the core may skip the intermediate values, but it always ends with the last
one written. The same bound holds for the resend after either reset ends,
counted from the release.
From then on the core runs with the values that the registers read back.

The core takes a word only from a request that began after its own reset
ended. The hclk side sends the word again whenever it sees the core
unconfigured (STATUS.CORE_RESET = 1), so a write made while the core was in
reset always reaches it (a FLUSH among such writes may be dropped, since the
block is then empty).

Resets
======

Both clocks must run during every reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low time
     - effect
   * - core_rst_n alone
     - 16 core_clk cycles and 4 hclk cycles (the longer counts)
     - Every accepted record not yet launched is lost. No record is accepted
       or launched at the fifth edge after core_rst_n falls or later, and
       sb_idle is 0 after that edge. A record launched before then counts as
       launched, and one accepted before then is lost. The counters clear. The
       AHB slave keeps working, CTRL, TIMEOUT and LAUNCH_MASK keep their
       values, and STATUS.CORE_RESET reads 1. In the metal revision every
       port's state is idle from the sixth edge, so LAUNCH_BUSY reads 0 from
       the busy bound after it. After the release the registers are resent,
       and rec_ready may rise once the core has taken them (configuration
       latency).
   * - ahb_hresetn alone
     - 4 hclk cycles
     - CTRL, TIMEOUT and LAUNCH_MASK return to their reset values at the first
       hclk edge that samples ahb_hresetn low. No transfer starts while it is
       low, and ahb_hreadyout is 1 (see below). A transfer in its data phase
       is abandoned. A flush request not yet passed to the core is cancelled.
       The core keeps running, loses no record, keeps its counters, and uses
       the old values until the reset values arrive (configuration latency
       after the release). In the launch revision every launch port is then
       enabled again. LAUNCH_BUSY is not reset and keeps following the ports.
       A transfer in the first hclk cycle after ahb_hresetn rises is served.
   * - both, in any order or overlap
     - each as above
     - The effects of both. After both have ended, from any start state, the
       block is empty, the counters are 0, CTRL, TIMEOUT and LAUNCH_MASK
       hold their reset values, and rec_ready may rise once the core has
       taken them.

ahb_hreadyout is 1 whenever ahb_hresetn is low, from the reset's fall on, and
the synchronous release leaves it at 1. The fall reaches ahb_hreadyout
through one gate. The constraints give that pin-to-pin path a bound of its
own beyond the two ports' budgets of 50% of the hclk period each, which
leaves it about 225 ps at the slow corner. A fall that reaches the pin less
than 1.5 ns (the output budget plus the gate path) before an hclk edge may
therefore not show on ahb_hreadyout at that edge, even when that edge is the
first to sample the reset low. AMBA 3
AHB-Lite (section Reset) lets the reset fall between edges, and the bus is
then in reset itself.

No port accepts a transfer while the logic behind it is in reset. A reset that
meets a clock-domain crossing in any of its cycles leaves the outcomes listed
below.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - several record ports offer records for one slice at one edge
     - All are accepted if their input buffers have room. Each slice's queue
       serves the ports round robin, starting after the port it served last,
       so their order at the slice is free. When the queue has room for
       fewer, the ports later in that order wait, and a port that keeps
       offering is served within four grants of its queue. With all four ports
       offering to one slice at every edge and every lch_ready at 1, each
       port gets between 23% and 27% of the accepted records over the
       throughput window, and no port sees rec_valid at 1 and rec_ready at 0
       for more than 16 edges in a row.
   * - waves of several slices wait for launch ports
     - Free ports are granted together, lowest free port first, slices in
       rotating order, and a waiting slice is preferred over one that is
       continuing. In the launch revision only the free ports that the mask
       enables take part. Which port carries which wave, and their order, is
       free. No slice waits forever while an enabled port gives lch_ready.
   * - a LAUNCH_MASK write that clears the bit of a port carrying a wave
     - The wave completes on that port. The port starts no further wave
       once the core has the new value (see Launch port mask).
   * - LAUNCH_MASK at 0 while waves wait
     - They wait, and sb_idle stays 0, until a port is enabled. A flush is
       still passed to the slices once every queue has room, but the block
       does not drain.
   * - two flush requests (sb_flush, CTRL.FLUSH) at one edge or while one is
       pending
     - They merge into one flush.
   * - a flush meets a batch closing by count or timeout
     - The batch closes once and is counted once in BATCHES. The flush then
       finds an empty batch and does nothing more.
   * - a record arrives at the slice in the closing cycle
     - It belongs to the closing batch (the 512th record, the record at the
       timeout edge, a record accepted at the flush edge).
   * - a CTRL write with ENABLE and FLUSH, or a flush while ENABLE is 0
     - Both apply at one edge. The flush completes and rec_ready stays 0.
   * - a TIMEOUT write while a batch is open
     - The open batch keeps the value it started with. The new value applies
       from the next batch.
   * - a write of CTRL, TIMEOUT or LAUNCH_MASK followed by a read of it
     - The read returns the new value, whatever the core uses yet.
   * - writes faster than the configuration latency
     - The core ends with the last value. FLUSH requests among them merge.
   * - a write of CTRL, TIMEOUT or LAUNCH_MASK while the core is in reset
     - The register takes the value, and the core gets it after its reset.
   * - an AHB transfer meets ahb_hresetn
     - A write in its data phase has no effect, a read's data is undefined.
       The first transfer after the release is served.
   * - a counter read meets core_rst_n at any cycle
     - The read completes within the counter read bound and returns either a
       whole snapshot taken before the reset or 0, never a mixture of the two.
   * - a counter read meets counter updates
     - All five counters are taken at one edge.
   * - sb_flush during core reset
     - Ignored.
   * - a core reset while a launch port holds a record
     - lch_valid falls without a transfer and the record is lost.
   * - a STATUS read while a port's state changes (metal revision)
     - Bit p of LAUNCH_BUSY returns the old or the new state, as the bounds
       in Launch busy flags give. Each bit is taken at its own edge.
   * - a wave's last record transfers on port p as the next wave is granted
       to it (metal revision)
     - LAUNCH_BUSY[p] stays 1 and shows no 0 in between.
   * - a reset in any cycle of a configuration handshake
     - After both resets have ended, the core runs with the values that read
       back, within the configuration latency.

Throughput
==========

The block sustains four records per edge with slots spread evenly over the
valid nodes, and one per edge into any single slice. A testbench measures this
by counting accepted records over a window of 4,096 edges. The window opens
at the first edge at which every slice that the run sends to has launched at
least 1,536 records (three full batches). The result is printed as records per
1,000 edges, rounded down, together with the launched count over the same
window, which has no goal.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - line
     - run
     - goal
   * - ``FIGURE spread_rate_x1000 N``
     - test=workload: all ports offer at every edge, slots uniform over the
       8 x BUCKETS valid nodes, every lch_ready at 1
     - at least 4,000
   * - ``FIGURE single_rate_x1000 N``
     - every port offers at every edge to one slice, with waves of 8
       records or fewer on average, every lch_ready at 1
     - at least 1,000
   * - ``FIGURE masked_port_rate_x1000 N``
     - test=masked_port, launch revision: LAUNCH_MASK 0xE and lch_ready[0]
       at 0 from reset, all ports offer at every edge with slots as in
       test=workload. N counts the records launched on ports 1 to 3 over the
       window, not the accepted ones
     - at least 2,900

With a port masked the launch ports are the bottleneck, and the accepted
count still includes records that fill the block's buffers, which is why the
masked figure counts launches. The three ports can launch at most 3,000.

A run ends by flushing the block and waiting for sb_idle. It fails unless
every accepted record that was not dropped has been launched exactly once in
a legal wave.
