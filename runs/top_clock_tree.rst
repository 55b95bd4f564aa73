Top, clock tree: H-tree trunk and local trees
=============================================

The top's core_clk tree is built by its own stage script. The trunk is a balanced one-dimensional H-tree
of 25 repeaters in the north corridor, 4.3 um above the slices' north edge, from a root at the middle of
the strip to a tap above each slice's clock pin. Each branch runs from its parent's centre to the centre of
its slices with a repeater at most every 100 um (91.4 um here), so every path from the pin passes eight
cells over 640 um. Its nets are kept on M6. The top's own registers and clock gates (2,996 sinks) go to
the nearest tap, and the tree builder makes a local tree behind each tap. hclk gets a tree of its own.
Insertion delay and skew below are read without derates, midway between early and late, at the slices'
clock pins (taps) and at the top's 12,843 registers.

Cause
-----

In the first build each tap net carried the slice pin and the top's sinks, and the builder made every
tree in one call. It balanced the free registers against the slice's insertion delay from its view, but not
the registers behind the 1,440 clock gates, whose trees it built afterwards (placed estimate, slow)::

    corner  tap_min  tap_max tap_skew  top_min  top_max top_mean top_skew
    slow      370.0    389.2     19.2    574.2    767.3    645.3    193.0

Building the gated trees first, in a call of their own, brought the top's skew to 36.5 ps. The builder
then still put buffers between each tap and its slice pin, which spread the taps over 29.3 ps, close to
the 30 ps allowed.

Fix
---

Each slice pin now hangs alone on its tap, and the top's sinks hang behind a local root buffer beside the
tap, so all eight taps drive the same load. The local trees are built after the gated ones. The stage then
delays each local tree at the slow corner, a BUFx4f at a time ahead of the local root, until the mean
arrival of its registers is within 8 ps of the slice pin's arrival plus the slice registers' latency, which
it reads from the slice's slow view at the pin's slew (221.0 ps, 139.0 ps at the fast corner). Taps 0, 1,
2, 5 and 6 took 11, 6, 2, 2 and 6 buffers, and taps 3 and 4 none.

After routing, the LVT trunk took 319.5 to 334.9 ps at the slow corner, over the 300 ps that the budget
gives it. With SLVT repeaters (25 cells) the routed layout of "Top, routing to GDS" reads 266.4 to 283.1 ps.

============================ ================== ================== ================== ==================
Figure (slow corner)         One call           Gated trees first  Lone slice pins,   Routed, SLVT trunk
                             (placed)           (placed)           delay (placed)     (extracted)
============================ ================== ================== ================== ==================
Taps                         370.0-389.2 ps     330.9-360.2 ps     313.7-316.1 ps     266.4-283.1 ps
Tap spread                   19.2 ps            29.3 ps            2.4 ps             16.7 ps
Top registers                574.2-767.3 ps     545.5-582.0 ps     523.5-556.2 ps     480.2-513.7 ps
Top skew                     193.0 ps           36.5 ps            32.7 ps            33.5 ps
Top mean against target      n/a                n/a                536.7 / 537 ps     494.6 / 496 ps
============================ ================== ================== ================== ==================

At the fast corner the routed taps arrive at 187.5 to 200.2 ps and the top's registers at 309.3 to 336.4 ps
(27.1 ps of skew). Through the hierarchy the latest register is a top one at 513.7 ps (slow), against
595 ps, and the top's registers lie within 33.5 ps of the slice registers' arrival as the views give it.
The slices' own spread (20.7 ps at sign-off) comes on top of that figure, which gives about 40 ps against
the 100 ps allowed. Sign-off's clocks check passed on this layout (16 of 16 items).

Not checked: the hierarchy figures take the slice registers' arrival from the slice's views, not from flat
timing of the whole die.
