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
units' cells. The largest distance is unchanged, and the top's timing after the stage is +14.8 ps at the
slow corner, 2.5 ps below the start's, from the tie nets' routes beside the owner registers; hold is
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
======== ======================= ============ ============ ============ ============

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
