==========
Launch ECO
==========

The launch revision lays the launch port mask into the routed 1.15 GHz top (``make launch-eco``). It
starts from the base's routed top before fill, which ECO round 1 left unchanged, under the slice of ECO
round 1. The patched RTL (``eco/launch/rtl.patch`` on a copy) is synthesized by the base's script and
register policy at 869.5 ps, and that netlist is the revision's synthesized netlist. The figures below
are from the build of commit d0c9cae; the release run rebuilt the same databases (run record
"Release 1.1").

Finding the changed cones
=========================

``eco/launch/patch_cones.py`` simulates the routed top's netlist and the patched synthesized netlist on
the same 65,536 random values of every register output, input port and slice output, and compares the
next value of every register, clock gate enable, slice input and output port. 40 points differ: the 32
owner registers of the launch arbiter, ahb_hrdata[3:0], send_pending, flush_request, config_request and
the enable of the hold clock gate. 12 registers are new: the AHB-side LAUNCH_MASK (4, hclk), its hold
copy on the hold gate (4) and the core copy on the capture gate (4). Each changed point takes the cone of
the synthesized netlist down to the first nets whose values a layout net already has, which gives 278
gates. The script then simulates the patched layout on another seed and fails unless all 15,399 points
agree with the synthesized netlist. The joins leave 152 layout cells without a load.

Laying them in
==============

``eco/launch/launch.tcl`` copies the gates in. The new registers are scan flops on the clock nets of
their siblings (an hclk leaf of the AHB slave, the hold gate, the capture gate), placed beside them, and
go into chains of their own clocks behind a sibling. Each gate goes to the middle of the other cells it
connects, and takes over a cell left without a load of the same kind within 10 um: 84 did, 16 of them in
another threshold. The other 68 dead cells are removed. The start cells stay locked while the new cells
are legalized, and the nets of new and changed cells are routed again incrementally.

A first build placed the gates at the middle of all their connections, the mask registers included, and
the core copy of the mask went to the arbiter, 130 um south of the capture gate's leaf in the north
corridor. Its clock then arrived 24 ps after every other register's, and the hierarchy's skew read
103.2 ps at the slow corner (limit 100 ps; the start's is 79.2 ps). Placing the registers by their
siblings and then the gates by their other connections pulled the gates north as well and left the
owner registers 52.8 ps short after the repair. So the gates ignore the new registers: the mask changes
only under software, and its long wire reaches the arbiter's late terms well ahead of them. Skew is then
79.3 ps and insertion 525.7 ps.

The repair then reaches only the new cells and the nets they drive. Two findings shaped it. With the
round options the setup repair took back every change and left the owner registers 378 ps short. With
``-sequence {size buffer clone}`` the first call set those ends apart as far behind the others, and a
second call closed them. The hclk inputs are repaired for hold as if they arrived 20 ps early, so that a
neighbour clocked 30 ps before the mean still meets hold at the fast corner (design review R22).

=========================================== =========== ========== ============
Stage                                       setup, slow hold, fast changed cells
=========================================== =========== ========== ============
start (routed top of the 1.15 GHz revision) +51.6 ps    +12.6 ps   0
new cells placed, before routing            n/a         n/a        290 (0.52%)
routed, before repair                       -441.7 ps   -8.2 ps    290
first repair, routed again                  +3.8 ps     +9.1 ps    n/a
second repair, routed again                 +17.4 ps    +9.2 ps    457
final, committed constraints                +17.3 ps    +12.6 ps   457 (0.82%)
=========================================== =========== ========== ============

Hold in the passes is read with the hclk inputs 20 ps early, and the final row with the committed
constraints, all in the router on its own extraction. The worst setup end stays an owner register, from
the launch FIFO of slice 1. A partial sign-off run with ``--record`` on this layout (checks bench, size,
placement, slack, power, routing, constrained, exceptions, sdc, clocks, corners, parasitics, electrical,
goals, frozen, structure and crossings, all passing) recorded its figures in ``runs/signoff.csv``:
setup +34.4 ps, hold +11.7 ps, 457 changed cells, power 365.8 mW (e), masked-port rate 3,000. Rows (1)
and (2) of the run table are the first build, with the registers by the arbiter, and this one. The whole
sign-off is in the run record "Release 1.1".

Changes by kind
===============

Added, 374 cells: 12 SDFH (the mask registers), 166 buffers (34 of them for hold), 30 inverters and 167 gates (AO32 46,
OR2 20, OR4 13, OA22 12, AO21 12 and others). Removed, 68 cells: AND2x2 28, AO32x1 12 and 28 others. 15 cells
changed threshold when new gates took them over, and 5 start cells that a repair had resized went back
to their start. Cells added, removed, resized and moved: 457 of 55,642, 0.82% (the limit is 556, 1%).
The [frozen] table (``signoff/riez_rco_launch_frozen.toml``) is generated from this report and lists the
68 removed cells and the 12 new registers, which are new sinks of the clock tree. The added gates change no kept item, and
sign-off refuses exceptions that match no change, so they are not listed there; the goals count them.

Scan chains: chain 8 (through slices 4 and 5) grows from 3,790 to 3,794 flops with the core copy of the
mask, and chain 15, the hclk chain, from 93 to 101 flops. Chain 14 keeps its 6,722 flops, the longest
chain of every revision. The scan shift passes through all 16 chains.

Equivalence
===========

Sign-off's rtl check compares the final netlist with the patched RTL, and its equiv check with the
revision's synthesized netlist. The project's own ``make launch-equiv`` compares the final netlist with
a reference that synthesis writes from the patched RTL, and gives the checker no synthesis stages to
guide it (``EQUIV_STAGES`` is empty in ``eco/launch.mk``). The netlist descends from two syntheses, the
base's for the start cells and the patched RTL's for the new cones. With the patched synthesis's stages
as hints the checker paired none of the inferred clock gates, whose numbers differ between the two
syntheses, and ended INCONCLUSIVE after its hour. With the base's stages it had not answered after
31 minutes. Unguided it proves the pair EQUIVALENT in well under a minute:

=========================================== ==================== ===============
Build                                       Verdict              Checker's time
=========================================== ==================== ===============
release run, commit bcad0cc                 EQUIVALENT           38.0 s
confirmation run, commit 8b58c1e            EQUIVALENT           25.6 s
bad case, on the confirmation run's netlist NOT-EQUIVALENT       44.7 s
=========================================== ==================== ===============

The times are the wall times in the checker's report, without the reference's synthesis. The bad case
(``make launch-equiv-bad``) turns the first OR2 that the ECO added into an AND2, and the target passes
only because the checker then finds a difference, here at ``lch_data[102]``. It was run on a copy of the
confirmation run's final netlist, with the launch makefile of commit 69e6db7, which is that of bcad0cc.
