=============================
Riez-RCO integration notes
=============================

Riez-RCO is a strip of 1,452.4 by 159.8 um that sits between the shader-export
fabric on its north side and the workgroup dispatcher on its south side. It
takes record descriptors from the fabric on four valid/ready ports and hands
waves of records to the dispatcher on four launch ports. A 32-bit AHB-Lite
slave gives enable, timeout, flush and status counters. This page gives what
chip integration needs to place, clock, reset and power the block. The port
behaviour is specified in the Riez-RCO interface document.

The dispatcher must not hold one launch port not ready for long while the
others run. A wave that has started on a port stays there, so its slice stops
behind it, and once that slice's ingress queue is full the record ports stop
too, for every slice. In the testbench run with lch_ready[0] held at 0 under
spread traffic (test=backpressure, seed 1), the other three ports launched
2,967 records per 1,000 cycles over the first 4,096 cycles and 58 over the
next 4,096. The block resumes as soon as the port is ready again, and no
record is lost.

Pins and sides
==============

Every pin is on the long edges, within about 90 um of mid-strip. The short
(east and west) edges carry none.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - interface
     - side
     - pins
     - faces
   * - ``rec_``
     - north
     - 264
     - shader-export fabric
   * - ``ahb_``
     - north
     - 114
     - AHB-Lite interconnect (hclk)
   * - ``sb_``
     - north
     - 2
     - sb_flush from, and sb_idle to, the fabric's control
   * - ``scan_``
     - north
     - 33
     - chip scan controller (16 chains, chain 15 on hclk, the rest on
       core_clk)
   * - core_clk, hclk, core_rst_n
     - north
     - 3
     - clock and reset distribution
   * - ``lch_``
     - south
     - 268
     - workgroup dispatcher

The record and AHB pins sit over the top's input logic, and the launch pins
under its output logic, so the routes on either side of the boundary stay
short. Port p of a 256-bit bus uses bits 64p + 63 to 64p, and the pins of one
port lie together.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - clock
     - frequency
     - relation
   * - core_clk
     - 1.10 GHz (909 ps), 1.15 GHz (870 ps) in the ECO revision
     - Half the shader clock that drives the export fabric (2.20 GHz, and
       2.30 GHz for the boost bin of the next stepping). It must arrive at
       the core_clk pin as that divided clock, and the fabric's and the
       dispatcher's registers that face the block must be clocked on the
       same rising edges.
   * - hclk
     - 400 MHz (2.5 ns)
     - Asynchronous to core_clk. All crossings are inside the block.
   * - both, in scan shift
     - 100 MHz (10 ns)
     - The scan controller drives both clock pins with the shift clock.

The two revisions have the same outline, pins, macro placement and clock
tree. Only cell sizes, threshold voltages and buffers differ, so one set of
abstracts (LEF) serves both, while each revision has its own GDS, netlist,
Liberty, SPEF and SDC.

The launch, spare and metal revisions keep that outline, those pins and that
LEF too. The spare revision is the next stepping's tapeout database: it is
the launch revision with about 1% of each level's cells added as unused
spares, and its function, clocks and port timing are the launch revision's.
The metal revision is the first metal-only change on it, which adds
STATUS[7:4] LAUNCH_BUSY and PARAMS[15:12] REVISION (1) and changes only the
metal and via masks up to M7 (V7 to M9 are unchanged). Software can tell the metal revision by
REVISION, which reads 0 in every other revision.

Port timing
===========

Port budgets are percentages of the period, so they hold at both
revisions: the base at 1.10 GHz (909 ps) and the ECO revision at 1.15 GHz
(869.5 ps). hclk and the shift clock are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 17 17

   * - ports
     - clock
     - outside, inputs
     - outside, outputs
     - base, 1.10 GHz
     - ECO, 1.15 GHz
   * - ``rec_``, ``lch_``
     - core_clk
     - 40%
     - 40%
     - 363.6 ps
     - 347.8 ps
   * - ``sb_``
     - core_clk
     - 50%
     - 50%
     - 454.5 ps
     - 434.75 ps
   * - ``ahb_``
     - hclk
     - 50%
     - 50%
     - 1,250 ps
     - 1,250 ps
   * - ``scan_``
     - shift clock
     - 50%
     - 50%
     - 5 ns (shift only)
     - 5 ns (shift only)

The outside share is what the neighbouring block may use, from its register's
clock edge to our pin for an input, and from our pin to its register's setup
for an output. Minimum delays are 0, so the neighbour covers its own hold
with respect to the reference below. core_rst_n is asynchronous and has no
budget.

The port delays are referenced to the clock arrival at the block's own
registers, not to the clock pin. The core_clk tree through the hierarchy is
balanced to the slice registers, which sit about 500 to 565 ps after the
core_clk pin at the slow corner (a 300 ps trunk and up to 265 ps in a slice).
The top's registers are delayed to the slice registers' latest arrival
as the slice's timing view gives it. A 40% budget
counted from the pin edge would leave the launch outputs and rec_ready about
520 ps, which the clock arrival alone would use up.

This makes a requirement on the neighbouring blocks. The fabric's and the
dispatcher's registers that face a ``rec_``, ``lch_`` or ``sb_`` port must be
clocked with the mean core_clk arrival at the top's registers at the same
corner, within plus or minus 30 ps, or within the smaller tolerance that the
table at the end of this section states for a revision, corner and clock. A
larger difference comes out of the neighbour's own share, and its hold margin
must cover it. The ``ahb_`` ports follow the same rule against the mean hclk
arrival at the top's hclk registers. The block itself holds the registers on
its port paths within 30 ps of that mean at every corner, and sign-off checks
that.

The mean is taken over every register of the clock at the top: for core_clk
the port registers (the registers that a ``rec_``, ``lch_`` or ``sb_`` port
feeds or is fed by) and the rest of the top's core_clk registers, for hclk
the AHB slave's registers and the other hclk registers of the top. The slice
registers lie inside the partition and are not among them. Sign-off, the flat
timing of the whole hierarchy and the flow all count the port budgets from
the register nearest this mean, which the constraints choose at every corner
of the session, by naming it as the port delays' reference pin.

The static timer takes that register's late arrival for the maximum delays
and its early arrival for the minimum delays, and with the derates of the
constraints these lie on either side of the mean. At the slow corner of the
base they are 40.1 ps after and before the mean for core_clk, and
11.0 ps either way for hclk; at the fast corner 25.7 ps for core_clk and 6.6
and 6.1 ps for hclk. So the block's own sign-off times its inputs as if the
neighbour launched that much late, which is harder than the requirement above,
and its outputs as if the neighbour captured that much late for setup and early
for hold, which is easier. The hand-off constraints below count from the mean
itself, which is the requirement. ``make handoff-sdc-compare`` times the top
with both sets of constraints, at every corner in both modes, and checks that
every port end's slack differs by exactly that gap, within 5 ps (on the one
path from a port to a port, ahb_hresetn to ahb_hreadyout, the two gaps
cancel, except that under its bound, which ignores clock latency, the block's
constraints count the reference register's late arrival into the input and
not the output, so its setup slack is that arrival less than the hand-off
constraints give), and that no
port end has less slack with the hand-off constraints than the tolerance that
the table at the end of this section states for its revision, corner and
clock. The figures of that comparison for each revision are in the run records
"Release 1.0" and "Hand-off port tolerance".

The arrivals below are read from the routed layout of each revision as the
mean over the top's registers of the clock, each taken midway between its early and late
propagated clock arrival, on the parasitics that sign-off extracted. For the
slice, whose own constraints count from all its registers, the table gives
that mean. The table is the file that the hand-off constraints are generated
from, so the two cannot differ. Times are in ps, "base" is the 1.10 GHz
revision, "eco" the 1.15 GHz one and "launch" the launch revision.

.. csv-table:: Mean clock arrival at the registers
   :file: ../constraints/clock_arrival.tsv
   :delim: tab
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

The slice registers arrive earlier than the top's registers, by about
40 ps at the slow corner and 26 ps at the fast one (mean against mean, in
flat timing of the base), because the top's tree is balanced to the latest
slice register as the slice's timing view gives it. This does not concern
the neighbours, whose paths end and start at the top's port registers.

A neighbour register clocked off the mean arrival takes exactly that offset
from the slack of the port ends that face it. Clocked early, it takes it from
the hold slack of our inputs and the setup slack of our outputs, and clocked
late, from the setup slack of our inputs and the hold slack of our outputs.
So the block meets a tolerance of t ps at a corner when every port end of
that clock keeps at least t ps of slack with the hand-off constraints, in
both modes. The table below states the tolerance of each revision, corner and
clock, and the reason gives the worst port end that sets it. The figures come
from ``make handoff-sdc-compare`` on the layouts built from the mended RTL
with the present port reference, for every revision (run record "Three RTL
mends, laid out on every revision", sections Port reference and "ECO top and
metal change").

.. csv-table:: Tolerance of the neighbours' clock arrival
   :file: ../constraints/arrival_tolerance.tsv
   :delim: tab
   :header-rows: 1
   :widths: 12 12 12 14 50

The base and ECO revisions meet 30 ps for core_clk at every corner and for
hclk at the slow corner. For hclk at the typical and fast corners they meet
28 and 19 ps, because their flow repairs the hold of the AHB-Lite inputs for
no early arrival, and a few of them reach the AHB slave's registers through
only an input buffer and one gate. For example, an interconnect register that
launches ahb_hwdata[0] clocked 30 ps early at the fast corner leaves the hold
check at ``u_ahb_slave.hold_timeout[0]`` 10.4 ps short, and the
interconnect's own hold margin must then cover that. The comparison fails for
a revision, corner or clock that has no row, so every new revision states its
own rows.

The launch revision meets 30 ps everywhere. Its hold repair takes the hclk
inputs as if they arrived 20 ps early, which is the 30 ps less the 5.1 ps
between the mean and the reference register's early arrival at the fast corner
and the repair's own 8 ps margin, rounded up. The worst port ends of the
launch, spare and metal revisions keep 38.2 to 38.9 ps for hclk and 43.0 ps
for core_clk at the fast corner (the table).

Resets
======

core_rst_n resets the core_clk domain. It may be asserted and released at any
time, because it is synchronized inside, and it must stay low for at least 16
core_clk cycles and at least 4 hclk cycles. ahb_hresetn resets the hclk
domain. It is the AHB-Lite HRESETn, released synchronously to hclk, and it
must stay low for at least 4 hclk cycles. Both clocks must run during either
reset. At power-up both are held low for their minimum lengths with both
clocks running, in either order.

A core reset alone loses every record that has not been launched and clears
the counters, while the AHB registers keep their values and are sent to the
core again. An AHB reset alone restores the register defaults and loses no
record. The details are in the Riez-RCO interface document, section Resets.

Scan
====

The chip's scan controller drives the 16 chains through ``scan_in`` and
``scan_out``, with scan_en at 1 and both clock pins on the 100 MHz shift
clock. Chain 15 holds the hclk flops, and chains 0 to 14 the core_clk flops of
the top and the slices. A pattern takes as many shift cycles as the longest
chain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - chains
     - flops, base and ECO
     - flops, launch
     - flops, spare
     - flops, metal
     - shift at 100 MHz
   * - 0 to 13
     - 3,788 to 3,791
     - 3,788 to 3,791
     - 3,788 to 3,791
     - 3,788 to 3,792
     - up to 37.9 us
   * - 14
     - 6,722
     - 6,723
     - 6,723
     - 6,723
     - 67.2 us
   * - 15
     - 93
     - 101
     - 101
     - 109
     - 1.1 us

The top's own registers on the core_clk chains lie within two of each other
in every revision; the chip's test program takes each revision's chain
lengths from its own netlist.

Every pattern therefore shifts for 6,722 or 6,723 cycles (67.2 us) in every revision.
This is a known weakness: chain 14 passes all four chains of slice 7, and a
balanced set of 15 core_clk chains would hold 3,985 flops each and shift in
39.9 us, so the tester spends 1.69 times the shift time that the block needs.
The chains are frozen with the layouts. The balance that a derivative with new
slice views would take is given in the Riez-RCO specification, section Scan
and clock gating.

AHB usage
=========

The slave decodes ahb_haddr[7:0], so the interconnect gives it a 256-byte
window through ahb_hsel. Writes take no wait state. Counter reads take up to
11 wait states at the nominal clocks and every other read none. ahb_hresp is
always OKAY. Registers and their fields are listed in the Riez-RCO interface
document, section Register map.

After reset, software waits for STATUS.CORE_RESET to read 0, sets TIMEOUT if
the default of 2,048 cycles does not suit, and leaves CTRL.ENABLE at its reset
value of 1. To drain the block, it writes 1 to CTRL.FLUSH (or the fabric
raises sb_flush for one cycle) and waits for STATUS.IDLE or sb_idle. Writing
0 to CTRL.ENABLE stops the record ports without losing anything already
accepted.

Launch port mask
----------------

The launch revision and the spare and metal revisions built on it (all at
1.15 GHz) have LAUNCH_MASK, at offset 0x24. In the base and ECO revisions that
offset reads 0 and ignores writes. A launch port whose bit is 0 starts no new
wave.

On a part in which a launch port will never be ready, for example because the
shader engine behind it is fused off, that port must be masked before the
block takes its first record. A wave that reaches such a port never leaves,
and its slice then stops every record port. Because CTRL.ENABLE resets to 1,
bring-up runs in this order:

#. With ahb_hresetn released and core_rst_n still low, write LAUNCH_MASK with
   the port's bit at 0 and write CTRL.ENABLE = 0.
#. Release core_rst_n, wait for STATUS.CORE_RESET to read 0, and set TIMEOUT
   if the default does not suit.
#. Write CTRL.ENABLE = 1. The mask travels to the core in the same word as
   ENABLE, so every word that opens the record ports carries it.

Where the chip releases core_rst_n before software runs, the fabric must
offer no record until LAUNCH_MASK has been written and the configuration
latency (16 hclk plus 16 core_clk cycles) has passed.

An AHB reset alone sets LAUNCH_MASK back to 0xF, and every port is enabled
again once the reset values reach the core. On such a part, give ahb_hresetn
together with core_rst_n and repeat the bring-up, or give it alone only while
the block is empty and the fabric offers nothing, and write LAUNCH_MASK again
before records flow.

The mask does not move a wave that a port already carries. To take a port out
of service in operation, clear its bit first. The dispatcher then keeps taking
that port's records until the configuration latency has passed and the one
wave that the port carries at that point has ended (a record with lch_last).
After that the port offers no record until its bit is set again, and it may
stay not ready. A port that falls not ready in the middle of a wave without
this stalls the block until it is ready again, whatever the mask. If it will
not become ready, clear its bit and give core_rst_n. Every record not yet
launched is then lost, and the word that the core takes after the reset
carries the mask.

In the metal revision software sees both cases in STATUS.LAUNCH_BUSY. After
clearing a port's bit it reads STATUS until the port's busy bit reads 0, which
it may take as the port drained once the read starts 67 ns after the mask
write. A busy bit that stays 1 while the block has stopped names the port that
holds a stalled wave. The interface document gives the bounds.

Power
=====

The block has one supply, VDD, with its ground VSS. VDD is 0.7 V nominal and
0.63 V at the slow corner. The top's grid is on M7 to M9 and is fed on M9 at
bumps with 16 um pads in three rows, at y = 29.92, 79.92 and 129.92 um from
the south edge. In the outer rows VDD bumps sit at x = 23.08 + 50k um (k = 0
to 28) and VSS bumps at x = 48.08 + 50k um (k = 0 to 27), measured from the
west edge. The middle row swaps the rails, with VSS at 23.08 + 50k um and VDD
at 48.08 + 50k um. The sign-off configuration of the top lists the M9 straps
under each pad as its feed points. The block takes 3% static IR drop per
rail, 2% at the top and 1% in the slices, measured from these bumps, so the
chip grid must keep its own drop to the bumps outside that figure. Each of the 64 SRAMs draws 1.5 mW, 96 mW in all.
The logic's power comes from the activity of the sustained workload run. On
that workload sign-off gives 354.4 mW for the whole block at 1.10 GHz, 41.1 mW
of it in each slice, and 365.7 mW at 1.15 GHz (42.4 mW a slice), all
estimates, since the SRAM's views are typical only. The static drop at the
top is 1.26% at 1.10 GHz and 1.30% at 1.15 GHz, and 1.98% and 2.05% summed
with a slice's. The bump plan and the grid are the same in both revisions.

Hand-off views
==============

The block is delivered as GDS, LEF, Liberty for each corner, a netlist, SPEF
for each corner and constraints for each revision, and ``make handoff``
(``REVISION=base``, ``eco``, ``launch``, ``spare`` or ``metal``) builds them
into ``build/handoff/REVISION/``
for the top and the slice. Each corner's Liberty is written in a session of
its own, since with several corners loaded the fast view takes the slow
clock-to-output. The top's views see the slice through the slice's views of
the same revision.

The constraints come as one SDC for each mode and corner
(``riez_rco.func.slow.sdc`` and so on), because the port delays depend on
the corner's clock arrival. They are plain SDC: every figure is a number,
the clocks are propagated, and each port delay counts from the clock's ideal
edge at the clock pin. The mean arrival from the table above is added to an
input delay and taken from an output delay. At the slow corner of the base
revision a ``rec_`` input thus has a maximum delay of 0.40 x 909 + 527.5 =
891.1 ps and a minimum of 527.5 ps, and a launch output a maximum of
0.40 x 909 - 527.5 = -163.9 ps and a minimum of -527.5 ps.

``make timing-reports`` times each level, mode and corner of a revision with
the sign-off constraints, the slice on its own netlist and parasitics and
the top on its netlist with the slice's Liberty, and writes the reports
beside the views.
