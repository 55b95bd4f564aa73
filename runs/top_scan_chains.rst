Top, placement: scan chains through the slices
==============================================

The top's RTL now wires its sixteen scan chains as the specification gives them. Chain c (0 to 13) enters
slice c/2 at chain 2(c%2) and leaves it after the next one, chain 14 runs through all four chains of slice 7,
and chain 15 carries no slice chain. The stitching script of the slice had cut the top's core_clk flops into
sixteen strips and left the 93 hclk flops off every chain, with their scan inputs tied low. It could not
stitch this wiring, so the top now stitches in a script of its own.

Cause
-----

A first stitch put the top's core_clk flops of each chain ahead of its slice chains and ended the chain on one
top flop next to its ``scan_out`` pin. Every link that crosses the corridor was then a functional path of one
core_clk cycle, since the functional constraints no longer cut the paths to ``scan_out`` and to the slices'
scan inputs. A slice's ``scan_out`` comes 452 ps after its clock pin in the slice's slow view, and from slice
0 to mid-strip the link took six more buffers. The worst such path left slice 0 at ``scan_out[3]`` at
236.97 ps, passed the buffer ``load_slew11178`` (BUFx2) at 904.28 ps and reached the queue register
``g_slice[6].u_queue.entry_record[0][58]`` with -110.35 ps of slack (the router's report is in the Tool
log excerpts, section "Top, scan links").

The same held for ``scan_in[0]``, whose first flop stood at the far end of its strip (-27 ps). The output
paths also inherited the buffers that global placement had put between a slice's ``scan_out`` and its pin,
along the whole corridor (-891 ps to ``scan_out[0]``).

Fix
---

Each of chains 0 to 14 now starts on the lone core_clk flop nearest its ``scan_in`` pin, runs through its
strip of flops in bands that end next to the slice's scan input, passes the slice chains, enters the flop
nearest the slice's last ``scan_out``, and reaches its ``scan_out`` pin from the flop nearest that pin. Every
link that crosses the corridor therefore starts and ends on a flop and has a whole cycle, and each pin is
one short hop from a flop. The buffers that placement had put on the old slice-to-pin nets are removed. The
strips are cut at equal shares of the flops (856 or 857 a chain), and chain 15 holds the 93 hclk flops, with
synchronizer stages kept in order. Its pins now take their budgets from hclk in both modes.

The functional false paths to ``scan_out`` and to the slices' scan inputs are removed. On the placed top the
paths meet their budgets with room to spare:

============================================ ============ ============
Path (slow corner, placed)                   Required     Slack
============================================ ============ ============
core flop to ``scan_out[13]`` (50% budget)   427.2 ps     +202.4 ps
hclk flop to ``scan_out[15]`` (50% budget)   1175.0 ps    +957.3 ps
top flop to ``u_slice0/scan_in[2]``          706.3 ps     +302.6 ps
slice ``scan_out`` to its exit flop          713.0 ps     +467.3 ps
============================================ ============ ============

============================ ================ =================
Figure (placed, slow)        First stitch     Entry and exits
============================ ================ =================
WNS                          -519.9 ps        -189.8 ps
TNS                          -814.4 ps        -204.9 ps
Scan paths failing           4                1 (-3.3 ps)
Chain lengths (core, hclk)   857 or 845, 93   856 or 857, 93
============================ ================ =================

The one scan link still short by 3.3 ps ran from the exit flop beside slice 0 to the flop beside
``scan_out[0]``, about 650 um. Timing repair at placement closed it (see "Top, placement: timing repair and
the timeout relay"). The floorplan check now holds chain 15 to the hclk flops alone, with no chain mixing
clocks, and the core chains to lengths within two flops. It fails on the earlier placement, whose hclk flops
were on no chain::

    FAIL scan_chains: lengths 704 ... 692, clocks core_clk, 11345 scan flops, 93 not stitched,
         faults: {the hclk flops fill 0 chains, not one}

No scan shift simulation was run on the stitched netlist, and shift-mode timing was judged only by the early
sign-off, which has ideal clocks and no parasitics.
