Top, routing to GDS
===================

The top was taken from its clock tree through global routing to M7, detailed routing, the ECO stage, fill
and the GDS, at the slow and fast corners together. The shared stage scripts of the slice serve, with the
top's settings, and the GDS merge fills the eight slice instances from the slice's own GDS.

Global route
------------

The first global route left no overflow and missed by 17.3 ps before repair. The repair then buffered
9,977 nets into and over the slices for crosstalk, which no limit asks for, and the long corridor nets
came out far slower::

    [INFO RSZ-9972] Found 9977 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 11185 buffers in 9928 nets.
    [INFO LPN-0116] The worst path runs from g_slice\[7\].u_queue.in_data\[51\]$_DFFE_PP_/CLK to
      u_slice7/in_data[51], with slack -306.326.

The router's cures of such nets are now turned off in the clock tree stage, and the database keeps that
setting for the later stages (see the tool notes). The same repair then added four buffers and met setup.

Grid and trunk
--------------

Two changes followed the first routed layout. The M8 and M9 straps now run at 25 um, a quarter of the bump
pitch, so that a strap of each rail lies under every bump of the integration notes (at 27 um a VDD bump
at x = 232 um had none within its 16 um pad). The trunk's repeaters became SLVT, which took the routed taps
from 319.5 to 334.9 ps down to 266.4 to 283.1 ps at the slow corner (see the record of the top's clock
tree).

Results
-------

Slack is the flow's own, on global routes and then on extracted parasitics. Overflow is counted against
the tracks that the 20% adjustment leaves. The few edges over it all had free tracks.

============================== ================ ================ ================
Figure                         First route      Cures off        Final layout
                               (cures on)       (LVT trunk)      (SLVT trunk)
============================== ================ ================ ================
Setup at global route (slow)   -306.3 ps        +47.5 ps         +29.7 ps
Hold at global route           +10.9 ps         +12.1 ps         +12.1 ps
Edges over the adjusted tracks n/a              5                2
Setup, detailed route (slow)   not routed       +41.0 ps         +54.0 ps
Hold, detailed route (fast)    not routed       +10.4 ps         +4.7 ps
Router violations              not routed       0                0
Setup, final (slow)            not routed       n/a              +53.8 ps
Hold, final (slow, fast)       not routed       n/a              +12.2, +10.0 ps
Cells, cell area (final)       n/a              n/a              56,512, 9,767.9 um2
SLVT share                     n/a              n/a              8.6%
============================== ================ ================ ================

The detailed route took 42 s and closed with no violation. The ECO stage found fast-corner hold under its
8 ps margin (+4.7 ps), repaired it and routed again with no violation, and fill left check_drc and
check_wiring clean. The final DEF, netlist, SPEF of each corner and SDC are in the level's final folder,
and the GDS holds the eight slice instances at their DEF places.

Sign-off's slack, electrical and clocks checks passed on this layout (setup +45.9 ps, hold +11.5 ps), timed
by the slice's views. The trunk's nets were asked to stay on M6, and 13 of them leave it in places
(DRT-9860). Flat timing across the hierarchy was not run here.
