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
obstruction and the supply pin beside it.

The router reported four metal spacing violations and four shorts on M4. Three lay in the window from
(30.24, 57.12) to (30.31, 57.19) um and three in the one from (152.93, 57.12) to (153.00, 57.19) um, all
put down to pins or wires hemmed in by obstructions or supply wires. One of the shorts joins net
``_06251_`` to VSS between (30.288, 57.168) and (30.313, 57.192) um. The router's own lines are in the
Tool log excerpts, section "Slice, first route".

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
