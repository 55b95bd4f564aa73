===========
Spare stage
===========

The spare revision adds spare groups to the slice of ECO round 1 (``make spare-slice``) and to the launch
revision's routed top (``make spare-top``), on copies of release 1.1's databases. Each level's run takes
about a minute. The figures below are from the runs of commit 93c6c9d on release 1.1's shared build, and
for the final top plan from commit cf2dfb1's run in the development build.

Group places
============

The first slice plan put groups over the intake, scatter, scan, input buffer and emitter registers alone.
Its largest distance from a logic cell to a spare was 59.8 um, at the hold buffers in the east SRAM
channel, which held no group, and the scatter's and scan's groups landed 3.5 um apart. The scan group was
dropped, the scatter's groups were taken between the SRAM sides, and each channel got two groups of its
own. The largest distance fell to 40.6 um (the buffer kind).

At the top, the first plan spread 13 and 7 groups over the mid-strip spans and 4, 3, 2 and 2 toward the
ends. The south corridor's logic reaches 54 um and 1,395 um (the launch buses' repeaters), so its two
outer groups on each side stood 267 um apart and the largest distance was 142.4 um. With 12 and 6 groups
mid-strip and three on each side in the south it is 98.7 um, and the mid-strip groups still hold 36 flops
in the north and 18 in the south for the metal change.

=========================== ============= =============== ================
Plan                        level         spare cells     largest distance
=========================== ============= =============== ================
units only                  rco_slice     270             59.8 um
units and SRAM channels     rco_slice     270             40.6 um
13/4/3 north, 7/2/2 south   riez_rco      558             142.4 um
12/4/3 north, 6/3/3 south   riez_rco      558             98.7 um
10/4/3+2 north, 4/3/3+4     riez_rco      594             98.7 um
=========================== ============= =============== ================

The metal change then showed that the south mid-strip groups, 46 um apart over the launch FIFOs, could
not hold the busy flags' OR trees within 70 um of the launch ports, and that wires from the owner registers
to spares 20 to 30 um away slowed the owner next-state paths by up to 70 ps (run record "Metal-only
change"). The final plan takes two span groups from each corridor and gives the AHB slave two groups of
its own, the launch arbiter and ports two, and the owner registers two, placed at the medians of those
units' cells. The largest distance is unchanged, and the top's timing after the stage, before the scan
balance below, is +14.8 ps at the slow corner, 2.6 ps below the start's, from the tie nets' routes beside the owner registers; hold is
unchanged.

The stage's log gives, for the final slice::

  eco changes spare: resized 0, Vt-swapped 0, added 270, moved 0, removed 0; 270 of 26283 instances, 1.03%
  spare utilization: 54.2% (10091.2 of 18607.3 um2)
  timing spare slow: setup 5.1 ps, hold 26.4 ps

Legalization moved six spares of the slice and four of the top by more than 12 rows (at most 4.8 um), next
to the nearest free sites. The incremental route ended with no violation on either level, and the LEF
written from the spare slice is byte for byte round 1's.

======== ======================= ============ ============ ============ ============
Level    run                     setup, slow  hold, slow   setup, fast  hold, fast
======== ======================= ============ ============ ============ ============
slice    start, fill taken out   +5.3 ps      +26.3 ps     +202.8 ps    +11.3 ps
slice    spare stage, final      +5.1 ps      +26.4 ps     +202.6 ps    +11.3 ps
top      start, fill taken out   +17.4 ps     +31.4 ps     +208.5 ps    +12.6 ps
top      spare stage, final      +14.8 ps     +31.4 ps     +208.5 ps    +12.6 ps
top      with the scan balance   +15.5 ps     +31.4 ps     +208.5 ps    +12.6 ps
======== ======================= ============ ============ ============ ============

Scan balance
============

The floorplan check holds the top's own registers on the core_clk chains within two of each other. The
launch ECO stitched its four core_clk registers into chain 8, so the launch revision's top holds 856 to 857
registers on every core_clk chain but chain 8, which holds 860, and the spare and metal revisions failed
that item at first (release 1.2's first figures, run record "Release 1.2"). One try in the metal change
moved two registers of chain 8 to the west ends of the two shortest chains, 198 and 251 um away, and cost
102 ps of setup (run record "Metal-only change", section "Chain balance").

The spare revision, an all-layer database, now balances the chains in its stage at the top (commit
da18c2e). Every chain ends at the scan_out ports in the north corridor's mid-strip, so the stage moves the
last register of the longest chain to the end of the nearest chain that holds the fewest, until the
chains lie within two. A moved register takes its scan link along, with the link's hold buffers, and the
register before it then drives the old chain's path to its port. The first form of the move hung the
old chain's port path behind the moved register's hold buffers (three, about 150 ps at the slow corner),
which took the stage's setup to +5.5 ps at scan_out[8]; taking the link along removed that. The stage's
log, development build of commit da18c2e::

  spare scan: g_slice\[4\].u_queue.entry_record\[8\]\[13\]$_DFFE_PP_ moves from the end of chain 8 to the end of chain 9, after g_slice\[4\].u_queue.entry_record\[0\]\[15\]$_DFFE_PP_ (0.6 um)
  spare scan: g_slice\[4\].u_queue.entry_record\[7\]\[10\]$_DFFE_PP_ moves from the end of chain 8 to the end of chain 13, after u_config_receive.request_seen_low$_DFFE_PP_ (13.8 um)
  spare scan: the top's registers on chains 0 to 15, before: 856 856 857 856 856 856 856 857 860 856 856 856 857 856 856 101
  spare scan: after: 856 856 857 856 856 856 856 857 858 857 856 856 857 857 856 101

With the scan enable free, at 869.5 ps, the links into the two moved registers keep at least 639.7 ps of
setup at the slow corner and 23.1 ps of hold at the fast corner, and the paths into the three scan_out
ports involved at least 123.5 and 71.6 ps. The stage's timing is +15.5 ps of setup at the slow corner
(table above), and its slice is unchanged byte for byte. The own floorplan check passes on both new
revisions (lengths 856 to 858; in the metal revision 856 to 858 on core_clk and 109 on hclk), and the
equivalence checker proves the spare and metal tops equal to their RTL.

Sign-off
========

A first ``--only frozen`` run on the slice, with its start at round 1's final DEF with fill, failed the
clock tree on 45 changes, the spare flops listed as added. Placement passed, so sign-off leaves fill out of
that item, and the start with fill is the database that the stage begins from. The spare flops' clock
pins are tied low, and the stage itself fails on any change of a clock net or of its pins, so the flops
were made the frozen table's only exception on both levels (45 in the slice, 93 at the top in the plan of
31 groups, 99 in the final one).

The slice's whole sign-off then passed every check but the record, which wanted a row in
``runs/signoff.csv``: setup +11.3 ps and hold +10.7 ps, as round 1's. A run with ``--record`` wrote the
row, and a run with ``--release`` on the committed row then gave::

  SIGNOFF PASS rco_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the top, frozen, equiv and rtl pass on their own run. The top's whole sign-off is in the run record
"Release 1.2".

The equivalence checker proves the spare slice's netlist equal to the frozen RTL and the spare top's to
the launch-patched RTL (EQUIVALENT). Each target was seen to fail, NOT-EQUIVALENT, on its netlist with the
first spare inverter wired to a port buffer (out_valid in the slice, lch_valid[0] at the top). The first
form of the slice's bad case declared its wire after the net's first use and failed to parse, which would
have passed for the wrong reason. The case now declares it first.
