Top, routing to GDS
===================

The top was taken from its clock tree through global routing to M7, detailed routing, the ECO stage, fill
and the GDS, at the slow and fast corners together. The shared stage scripts of the slice serve, with the
top's settings, and the GDS merge fills the eight slice instances from the slice's own GDS.

Global route
------------

The first global route left no overflow and missed by 17.3 ps before repair. The repair then took up
the nets into and over the slices against crosstalk, which no limit asks for. It found 9,977 nets that it
judged to need sharper edges and inserted 11,185 buffers in 9,928 of them, and the long corridor nets came
out far slower. The worst path ran from the register ``g_slice[7].u_queue.in_data[51]`` to the
slice pin ``u_slice7/in_data[51]`` with -306.326 ps of slack. The router's own lines are in the Tool log
excerpts, section "Top, global route".

The router's cures of such nets are now turned off in the clock tree stage, and the database keeps that
setting for the later stages (see Tools, section Notes). The same repair then added four buffers and met
setup.

Grid and trunk
--------------

Two changes followed the first routed layout. The trunk's repeaters became SLVT, which took the routed taps
from 319.5 to 334.9 ps down to 266.4 to 283.1 ps at the slow corner (see "Top, clock tree: H-tree trunk
and local trees"). The M8 and M9 straps moved from 27 um to 25 um, a quarter of the bump pitch, so that a
strap of each rail lies under every bump of the integration notes, section Power (at 27 um a VDD bump at
x = 232 um had none within its 16 um pad).

The whole sign-off of that layout then read a static drop of 2.97% on VDD and 2.93% on VSS, against the
top's 2.0%, at the clock buffers of mid-strip in the north corridor::

    fail drop/VDD: 2.9669 % (at most 2), 20.8 mV at clkbuf_leaf_27_clock_local_3_out (690.876, 155.79)
    fail drop/VSS: 2.9313 % (at most 2), 20.5 mV at clkbuf_leaf_26_clock_local_3_out (711.018, 158.22)

The drop is a wide bowl over the 700 um of mid-strip where the top's logic sits, in both corridors, which
lie 56 to 78 um from the bumps on the centre line, so the current climbs the M9 and M7 straps over the
slices. Sign-off's own solver, rerun by hand on that layout with layer resistances scaled, read 2.05% with
M8 and M9 at half their resistance, 1.81% at 0.4 times (a 10 um pitch), and 1.66% with M7 halved as
well. The M8 and M9 pitch is now 10 um, which still puts a strap of each rail under every bump. A layout
with M7 at 5.4 um as well routed with 57 ps of skew among the top's registers, against 33, because its
placement and tree came out differently, so M7 stays at 10.8 um.

Results
-------

Slack is the flow's own, on global routes and then on extracted parasitics. Overflow is counted against
the tracks that the 20% adjustment leaves. The few edges over it all had free tracks.

============================== ================ ================ ================ ================
Figure                         First route      Cures off        SLVT trunk,      Grid at 10 um
                               (cures on)       (LVT trunk)      grid at 25 um    (final)
============================== ================ ================ ================ ================
Setup at global route (slow)   -306.3 ps        +47.5 ps         +29.7 ps         +29.7 ps
Hold at global route           +10.9 ps         +12.1 ps         +12.1 ps         +12.1 ps
Edges over the adjusted tracks n/a              5                2                2
Setup, detailed route (slow)   not routed       +41.0 ps         +54.0 ps         +53.8 ps
Hold, detailed route (fast)    not routed       +10.4 ps         +4.7 ps          +3.4 ps
Router violations              not routed       0                0                0
Setup, final (slow)            not routed       n/a              +53.8 ps         +53.9 ps
Hold, final (slow, fast)       not routed       n/a              +12.2, +10.0 ps  +13.0, +10.3 ps
Top registers, routed (slow)   n/a              533.6-565.5 ps   480.2-513.7 ps   483.0-515.6 ps
Cells, cell area (final)       n/a              n/a              56,512, 9,768    56,539, 9,770
SLVT share                     n/a              n/a              8.6%             8.6%
============================== ================ ================ ================ ================

The detailed route takes under a minute and closes with no violation. In both of the last two layouts the
ECO stage found fast-corner hold under its 8 ps margin, repaired it and routed again with no violation,
and fill left check_drc and check_wiring clean. The final DEF, netlist, SPEF of each corner and SDC are in
the level's final folder, and the GDS holds the eight slice instances at their DEF places.

The trunk's nets were asked to stay on M6, and the detailed router reports that 13 of them leave it in
places. Flat timing across the hierarchy was not run here. The sign-off of both layouts is in "Top, whole
sign-off".
