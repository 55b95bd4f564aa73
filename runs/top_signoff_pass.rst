Top, second pass: scan, power grid, clock tree, and a whole sign-off that passes
================================================================================

The top's first whole sign-off (see "Top, whole sign-off") left gatesim, equiv, rtl and ir open. This pass
mends each of them, and the layouts below were rebuilt from a clean build folder. Every layout here is
the top at full size with the slices' views of the slice layout of "Slice, whole sign-off on the frozen
RTL".

Causes and fixes
----------------

gatesim. From a random start the top's staged reset can reach a slice high before the bench's reset
does, and the slices' assertions judged state that no reset had set. The assertions now start once
their reset has been held low for the specified 16 cycles (commit dfbe583). Synthesis drops the guard's
registers, and the slice netlist is unchanged. A copy in which the skid assertion forbids every push
fails the bench in the ahb, reset_traffic and slices tests, so the guarded assertions still fire.

equiv and rtl. The scan stitch put an entry flop and part of the top's strip ahead of each slice chain,
which moved 15 slice scan inputs off the ports that the RTL wires to them. Each slice chain now starts
at its scan_in pin as in the RTL; its link into the top starts on a flop next to the slice's scan
output, and the strip runs towards the scan_out pin (commit ae46e65). In functional mode these ports now
cross most of the die, and global routing missed setup by 198 ps on them. No register reads them with
scan_en at 0 (the slice's RTL leaves them unread and both levels' final netlists are proved equal to the
RTL with scan_en at 0), so the functional SDC makes their setup false with that reason; hold stays
checked and shift mode times them in full. Sign-off's crossing search then takes these ports as
asynchronous, and they are listed as a static crossing in functional mode (commit caea995), which the
check prints as not verified.

ir. The slices draw 41.1 mW each, 329 mW of the 354 mW, through their M6 pins, and the bumps on the
centre line at 100 um per rail left 11.57% drop on VSS at the east end of slice 7. The bumps now stand
in three rows, 50 um apart per rail along a row with the middle row shifted, 86 for VDD and 85 for VSS,
and the top's M7 straps run at the slices' 5.4 um strap pitch, M8 at 2 um every 6 um and M9 at 4 um
every 10 um (commit 6569728). The router's grid solver, run by hand on the previous layout, predicted
1.25% and 1.29%; sign-off reads 1.23% and 1.26%.

M6 spacing. At the 5.4 um M7 pitch the corridors' M6 straps ended on an M7 strap 0.056 um from the M6
pins at the west edge of slice 4, and detailed routing left those 21 spacing violations. A 1 um halo
east and west of the slices for the grid moves the nearest end to 0.70 um (commit fc8094b). That
layout, row (1) of the run table, finished with no violation, +69.4 ps of setup slack at the slow
corner and +11.8 ps of hold at the fast one (the flow's own figures on extracted parasitics) and
9,639.6 um2 of cells.

Clock tree. With the new scan order the tree builder delayed the local trees of taps 4 and 5 by up to 55
ps to spare hold buffers on scan hops between them, after the stage had set their arrival, and the
project's clock check read 102.2 ps of skew through the hierarchy against 100 ps at the slow corner. The
local trees are now built with the router's option against that wait, which the tool layer sets (commits
6cc21a0 and 4be9caf). That brought tap 5 back to two delay buffers and the top's registers within 41.9 ps
of each other after routing. A trial with a 25 ps skew limit for the local trees made them later (tap 4
55 ps late at placement) and was dropped. A second trial took the slice registers' mean latency from the
view (the midpoint of its earliest and latest clock-tree paths) as the target instead of the latest: taps
3 and 4, whose local trees cover both corridors, stayed 22 and 40 ps late, the others came earlier, and
the routed setup slack fell to +27.6 ps, so it was dropped too.

Results
-------

The last layout (commit caea995; the tree of 4a22fb0 rebuilds the same DEF and netlist) was run through
the whole sign-off with ``--record``, every check in both modes, with eight jobs, in 46 minutes::

    PASS  crossings    11 of 11 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  bench        16 of 16 items passed, 345 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 704 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  gatesim      24 of 24 items passed, 920 s
    PASS  clocks       16 of 16 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1184 s
            drop/VDD: 1.2256 % (at most 2), 8.58 mV at u_slice7 (1365.79, 79.353)
            drop/VSS: 1.259 % (at most 2), 8.81 mV at u_slice0 (86.64, 79.737)
    PASS  routing      5 of 5 items passed, 1271 s
    PASS  mutants      2 of 2 items passed, 1709 s
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS riez_rco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It rewrote the top's rows of ``runs/signoff.csv``. The project's own scripts, the targets that
``make signoff`` runs after sign-off, on the same layout (top lines)::

    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 16 chains
    RESET KNOWN PASS: control outputs known in 400 core_clk cycles after reset
    PASS slvt riez_rco.def: 9.7% of 53976 cells (5213 SLVT), at most 35%
    PASS clock_tree riez_rco slow: insertion 524.9 ps (at most 595), skew 79.1 ps (at most 100)
    PASS clock_tree riez_rco typical: insertion 406.5 ps (at most 595), skew 62.2 ps (at most 100)
    PASS clock_tree riez_rco fast: insertion 343.7 ps (at most 595), skew 53.8 ps (at most 100)
    PASS ir_sum VDD: 1.974% summed over rco_slice 0.748%, riez_rco 1.226%, at most 3.0%
    PASS ir_sum VSS: 1.978% summed over rco_slice 0.719%, riez_rco 1.259%, at most 3.0%
    PASS utilization: 52.0% of the core, target 52% within 3 points
    PASS slice_gaps: widest gap 11.66 um, limit 12
    FAIL flat_timing func slow: setup 44.2 ps, hold -2.5 ps
    FAIL flat_timing func fast: setup 262.9 ps, hold -11.9 ps
    FAIL flat_timing shift slow: setup 2587.0 ps, hold -2.5 ps
    FAIL flat_timing shift fast: setup 3604.7 ps, hold -11.9 ps

Flat timing misses hold at 304 ends at the fast corner, all fed by input ports: 298 from rec_data into
the port skids (worst -7.5 ps), 5 from lch_ready into the launch ports (worst -11.9 ps) and one from
sb_flush, as a listing of every failing end showed. In a flat session the
SDC's reference for the port budgets is the register nearest the mean of all 59,835 registers, most of
them slice registers, and the launch-port registers arrive 72 ps after it at the fast corner (287.1 and
359.0 ps). Sign-off, which sees the slices through their views, takes the top registers' mean as the
reference, and there the same paths meet hold (+13.9 ps at the typical corner). The top's registers
stand later than the slice registers because the largest local trees, of taps 3 and 4, which reach both
corridors, are 2 and 21 ps later than their target even without delay buffers, and the target is the
slice view's latest register. The miss is listed in ``signoff/pending`` as check-flat-timing. On the
layout before the clock-tree change the same check passed at the slow corner (hold +9.3 ps). Its fast
corner read -6.3 ps, but the build folder was switched to the next layout while that run went on, so
that figure is not known to be of the earlier layout.

================================= ============================== ==============================
Figure                            First whole run (record)       This run
================================= ============================== ==============================
Verdict                           FAIL, 4 checks open            SIGNOFF PASS, 29 checks
Setup WNS (func SS)               +41.8 ps                       +103.6 ps
Hold WNS (any mode, FF)           +11.6 ps                       +4.6 ps
core_clk mean port arrival        526.2 ps (SS)                  526.5 / 412.6 / 351.1 ps (SS/TT/FF)
Port-register spread (SS)         23.1 ps                        17.4 ps (func), 23.0 ps (shift)
Clock skew, clock slew            41.8 ps, 24.0 ps               41.2 ps, 24.1 ps
IR drop (VDD / VSS)               7.53 / 11.57%                  1.23 / 1.26%
Power                             354.7 mW, 328.8 in slices      354.4 mW, 328.8 in slices
Placed cells, cell area           56,539, 9,770.0 um2            53,976, 9,517.9 um2
Wire, vias                        731,247 um, 652,046            734,089 um, 648,779
DRC, LVS                          pass, pass                     pass (746,317 stock markers), pass
Through the hierarchy (own, SS)   510.5 ps, 69.2 ps skew         524.9 ps, 79.1 ps skew
Flat hold (own)                   +6.6 ps (FF)                   -11.9 ps (FF), listed
================================= ============================== ==============================

Not checked: drc read a sample of the die's windows, and the stock markers of 14 rules that stock
blocks break too are not judged. Each slice's power is its own sign-off's figure for one copy and rests
on the SRAMs' typical-only views, so power and IR drop are estimates. Timing in sign-off is by the
slices' views, not flat.
