Slice, clock tree
=================

The slice's core_clk tree is planned at 265 ps of insertion delay and 65 ps of skew at every corner. It is
built from one BUFx24 root with BUFx4f, BUFx8 and BUFx12f cells, on M5 wire values, and bounded at 45 ps
of skew. The eight SRAM clock pins are taken off the net before the tree and hung on the register tree
after it, each through a buffer of its own fed from the input net of the nearest free-running leaf buffer.

Cause
-----

In the first build each SRAM got a copy of that leaf buffer (BUFx4f). The leaves that no clock gate sits
behind are few (25 of 1,009), so the copies stood 10 to 56 um from their SRAMs and drove 25 fF of pin and
the wire between. The SRAMs' clocks then came late (placement estimates, without derates)::

    corner     min_ps   max_ps  skew_ps sram_min sram_max  flops
    slow        212.9    243.8     31.0    245.5    271.0   5866

Fix
---

The SRAMs' buffers are BUFx12f, so that the long wire and the pin cost little. The SRAMs now arrive within
the flops' spread.

====================================== ================ ================
Figure (slow corner)                   BUFx4f copies    BUFx12f
====================================== ================ ================
Flop arrival, placed estimate          212.9-243.8 ps   212.9-246.1 ps
SRAM arrival, placed estimate          245.5-271.0 ps   234.1-254.6 ps
Flop arrival, routed and extracted     n/a              210.2-231.8 ps
SRAM arrival, routed and extracted     n/a              228.1-234.7 ps
====================================== ================ ================

On the final layout the flow reads 210.2 to 231.8 ps at the slow corner (21.6 ps of skew) and 118.1 to
137.3 ps at the fast one (19.3 ps), midway between early and late arrival and without derates. Sign-off
reads a mean arrival of 219.2, 159.2 and 125.8 ps at SS, TT and FF, 20.7 ps of skew and 29.9 ps of clock
slew. The typical corner is not timed by the flow. Clock gates see the clock up to 161 ps before the last
register. The tree builder warns of it, but it is the gates' own early clock, not skew between
registers.
