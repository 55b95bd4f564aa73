Slice, first route: abutted SRAMs
=================================

The slice was taken from its placed database (slow-corner WNS +85.8 ps, 52.1% utilization) through the
clock tree, global route and detailed route for the first time. The tree met its plan at once, global
routing ended with no overflow, and timing after extraction had 37.9 ps of setup slack at the slow corner
and 11.0 ps of hold slack at the fast one. Detailed routing, however, stopped with eight violations that
it could not open.

Cause
-----

All eight sit where the two SRAMs of a column meet (y = 57.12 um), on M4, in all four columns. The SRAM's
lowest pin (``rd_out[0]``) lies 48 nm above its lower edge, and the SRAM below it obstructs M4 right up to
that edge. With the two abutted, the router reaches that pin only by running past the lower SRAM's
obstruction and the supply pin beside it::

    Violations left: 4 Metal Spacing on M4, 4 Short on M4.
      3 at ( 30.24 57.12 ) - ( 30.31 57.19 ): pins or wires hemmed in by obstructions or supply wires
      3 at ( 152.93 57.12 ) - ( 153.00 57.19 ): pins or wires hemmed in by obstructions or supply wires
    violation type: Short
        srcs: net:_06251_ net:VSS
        bbox = (30.2880, 57.1680) - (30.3130, 57.1920) on Layer M4

Fix
---

The floorplan now stands the two SRAMs of a column 0.96 um (20 M4 tracks) apart, centred on the same
line as before. The outline, the columns and the channels are unchanged, and the rows beside the gap stay
empty under the SRAM halo.

============================ ============== ===============
Figure                       Before         After
============================ ============== ===============
Router violations            8              0
Global-route overflow        0              0
Setup WNS, slow (extracted)  +37.9 ps       +30.7 ps
Hold WNS, fast (extracted)   +11.0 ps       +11.2 ps
Cell area                    4,358 um2      4,354 um2
============================ ============== ===============

The gap moved the placement: placed WNS went from +85.8 to +53.8 ps, and the routed slack is that of a new
placement rather than an effect of the gap itself.
