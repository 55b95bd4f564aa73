Top, equivalence with the RTL
=============================

The equivalence target compares a netlist of the top with a reference written from the RTL. The slices are
boxes, compared at their pins, and scan_en is held at 0. On the placed and on the stitched netlist it found
a difference at once, and on the synthesized netlist it gave no answer. The first difference was at the
slice pin ``u_slice0.scan_in[2]``, and with registers paired by name or behaviour 12,924 points differed.
The synthesized netlist stopped on a control hazard, since the golden has several clocks. The checker's
own lines are in the Tool log excerpts, section "Top, equivalence".

Cause
-----

The first difference is the real one. The RTL wires each slice's scan inputs to the top's scan_in ports
and to the slice's own scan outputs, while layout stitches a strip of the top's flops ahead of each slice
chain. A slice's scan_in pin is therefore driven by a port in the reference and by a flop in the netlist.
The checker cannot see that a slice ignores those pins while scan_en is 0, because the slice is a box. The
12,924 points of the diagnosis followed from that one and were not separate faults. With the scan inputs
taken off the boxes and the reset held for 4 cycles as before, the placed netlist was proved equivalent, so
the reset handling of the two domains was not the cause. (At 4 cycles only 134 of the reference's 12,989
registers are set by the reset, and the proof holds for any value of the rest.)

The synthesized netlist has two clocks, core_clk and hclk, and the checker refuses a golden with several
clocks unless its rule on pulses is off. A third fault showed once the target ran in the default build
folder: the slice's Liberty view was passed by a relative path, which the checker reads from its own
working folder and could not open.

Fix
---

At the top the slices' scan_in connections are removed from the reference, from the netlist and from the
synthesis stages that guide the search, as the scan outputs already were from the ports. The rule on pulses
is off for a level with two clocks, and the libraries are passed by their real paths. The slice's job is
unchanged.

=========================== ============================== ===================
Netlist                     Before                         After
=========================== ============================== ===================
Synthesized (1_synth)       no answer, control hazard      equal, 11 s
Stitched (7_scan_stitch)    differs, 12,924 points         equal, 10 s
Placed (8_detail_place)     differs, 12,924 points         equal, 11 s
=========================== ============================== ===================

Each pass was accepted with its certificate by the checker's proof replay. With the rule on pulses off,
glitches on clocks and resets are not looked for, and with scan_en held the scan path is left to the scan
shift simulation. The routed netlist is judged by sign-off's own equivalence check.
