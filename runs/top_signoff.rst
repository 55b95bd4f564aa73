Top, whole sign-off
===================

The routed top (SLVT trunk, M8 and M9 at 25 um) was run through the whole sign-off, every check in both
modes, with eight jobs. It took 45 minutes, most of them in drc on 468 of the die's 2,336 windows. 22 checks
passed and eight failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
            fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[10], ...
    FAIL  crossings    3 of 5 items passed
            fail unlisted/func: 185 crossings with no [[crossing]] entry: ahb_hresetn (asynchronous) to ...
            fail unlisted/shift: 186 crossings with no [[crossing]] entry: ...
    FAIL  equiv        5 of 6 items passed
            fail macros: 15 of 696 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
            error registers: 1 of 12936 registers' next states are undecided, with differences elsewhere: u_counters.increment[9]
            fail macros: 15 of 696 macro inputs differ from the RTL: u_slice7/scan_in[0], ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: rco_slice_scatter.sv:412:
              Assertion failed in rco_tb.dut.u_u_slice2.u_scatter: 'assert' failed.
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.9669 % (at most 2), 20.8 mV at clkbuf_leaf_27_clock_local_3_out (690.876, 155.79)
            fail drop/VSS: 2.9313 % (at most 2), 20.5 mV at clkbuf_leaf_26_clock_local_3_out (711.018, 158.22)
    FAIL  levels       0 of 1 items passed
            fail rco_slice: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for riez_rco: run once with --record, and commit it

Causes and fixes
----------------

structure and crossings failed on the configuration alone. The 48 unread inputs are the AHB address bits
above 7, ahb_hburst, ahb_hprot, ahb_htrans[0] and the write data above bit 15, and ahb_hresp is always OKAY,
all as the interface states (section "AHB-Lite slave (hclk)"). They are now listed under ``[[allow]]`` with
those reasons. The crossings are the configuration and snapshot handshakes, the idle and configured levels
and the copy of ahb_hresetn into the core domain. Each now has a ``[[crossing]]`` entry (synchronisers, two
qualified groups of held words and the two raw resets, with core_rst_n listed for shift mode too).

equiv and rtl fail at the slices' scan inputs, for the reason that "Top, equivalence with the RTL" gives:
layout stitches the top's flops ahead of each slice chain, where the RTL wires the port. ``[[inserted]]``
takes top-level ports only (``u_slice*/scan_in*`` there stops both checks with "matches no port of the
final netlist"), so the configuration cannot excuse these pins. The mend is in the scan plan: either the
stitching leaves each slice's first scan input on the RTL's driver, or the RTL wires the chains in the
order that layout stitches them. Neither was changed here.

gatesim fails at time 0 of every test, in the slice RTL's scatter assertion (line 412). In the gate-level
top every flop starts at a random value (or all ones), so the staged slice reset can start high, and the
assertion, which is disabled only while that reset is low or unknown, fires on the slice's random state.
This is a fault of the assertion's guard against an unreset start, not of the layout, and was not changed
here.

ir comes from the top's own cells alone in this run (25.9 mW), since no sign-off of the slice had yet
given the slices' power. The grid was strengthened for it as "Top, routing to GDS" describes in its
section "Grid and trunk" (M8 and M9 at 10 um).
levels fails because the slice's own sign-off was being rerun and no report of it judged the slice GDS.
record needs a run with ``--record``.

Second run
----------

The second whole run, with ``--record``, took the layout with M8 and M9 at 10 um and the configuration
above. structure (7 of 7) and crossings (10 of 10) now pass. The slice's own sign-off had meanwhile
passed, so this run took each slice's power from it (41.1 mW a slice, 355 mW at the top in all), and the
drop moved to the slices, worst at the east end, whose nearest VSS bump (x = 1282 um) stands at the slice's
west edge::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.5257 % (at most 2), 52.7 mV at u_slice7 (1365.79, 79.353)
            fail drop/VSS: 11.57 % (at most 2), 81 mV at u_slice7 (1365.79, 79.737)

The same solver, rerun by hand on this layout, still read 7.28% on VSS with M8 and M9 at half their
resistance, and 2.46% with M7, M8 and M9 all at a tenth. The top's mesh alone therefore cannot bring the
drop to 2.0% with the bumps that the integration notes place: the slices' current has to come in over
more bumps, in particular over the east end of slice 7, and the top's straps need their own widths, which
the shared grid script fixes for both levels today. Neither was changed here.

With ``u_slice*/scan_in*`` under ``[[inserted]]`` ports, equiv and rtl stopped at once ("matches no port of
the final netlist"). Run again on their own with the ports as before, they gave the same 15 of 696 macro
inputs as the first run, and rtl the same undecided register.

The run took 42 minutes. 25 checks pass, and gatesim, equiv, rtl and ir fail as described::

    SIGNOFF FAIL riez_rco (not signed off): 25 passed; failed: gatesim, equiv, rtl, ir; not applicable:
      frozen, antenna, rebuilt, faults, record

It wrote the top's row of ``runs/signoff.csv`` (19 figures).

Results
-------

================================= ============================== ==============================
Figure                            First run (grid at 25 um)      Second run (grid at 10 um)
================================= ============================== ==============================
Checks passed                     22 of 30                       25 of 29
Setup WNS (func SS)               +42.7 ps                       +41.8 ps
Hold WNS (func FF)                +11.5 ps                       +11.6 ps
Setup WNS (shift SS)              +3,033 ps                      +3,032 ps
core_clk arrival, mean (SS)       525.7 ps                       526.2 ps
core_clk arrival (TT, FF)         413.5, 353.0 ps                413.7, 353.1 ps
Clock skew / port skew            41.2 / 21.5 ps                 41.8 / 23.1 ps
Clock slew                        23.9 ps                        24.0 ps
Router violations, DRC            0, 0                           0, 0
DRC stock markers (14 rules)      252,508                        322,228
LVS                               passes                         passes
IR drop (VDD / VSS)               2.97 / 2.93% (top cells only)  7.53 / 11.57% (slices counted)
Power                             25.9 mW (slices not counted)   354.7 mW, 328.8 mW in slices
Placed cells, cell area           56,512, 9,767.9 um2            56,539, 9,770.0 um2
Wire, vias                        731,200 um, 651,884            731,247 um, 652,046
crossings, structure              fail (config)                  pass
levels                            fail (no slice report)         pass
================================= ============================== ==============================

Not checked: drc ran on a fifth of the windows. Each slice's power is its own sign-off's figure for one
copy, and rests on the SRAMs' typical-only view, so the drop is an estimate. Timing is by the slices'
views, not flat, and no flat timing was run here.
