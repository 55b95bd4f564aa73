Slice, first whole sign-off
===========================

The routed slice (fill, GDS and views written) was run through the whole sign-off, every check in both
modes, once to read it and once more with ``--record`` on the same layout, which wrote the slice's row of
``runs/signoff.csv``. Both gave the same result: 25 checks pass and two fail, equivalence with the
synthesized netlist and with the RTL::

    FAIL  equiv        4 of 6 items passed
            fail outputs: 4 of 70 outputs differ from the synthesised netlist: scan_out[0], scan_out[1], ...
            fail registers: 5866 of 5866 registers' next states differ from the synthesised netlist: ...
            note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
    FAIL  rtl          4 of 6 items passed
            fail outputs: 4 of 70 outputs differ from the RTL: scan_out[0], scan_out[1], ...
    SIGNOFF FAIL rco_slice (not signed off): 25 passed; failed: equiv, rtl

Cause
-----

Both misses come from scan. The flops are swapped for scan flops after the floorplan and stitched after
placement, so the final netlist has live SE and SI pins and driven ``scan_out`` ports, which neither the
RTL nor the synthesized netlist has. The sign-off configuration does not yet declare that scan as inserted
at layout (an ``[[inserted]]`` table holding ``scan_en`` at 0 and listing the ``scan_in`` and ``scan_out``
ports), so every register's next state is compared with the scan path live. The layout itself passes every
other check.

A trial copy of the configuration, kept outside the repository, with that table added passed both checks
on the same layout: ``equiv`` 6 of 6 and ``rtl`` 7 of 7, five of 18,264 compare points resting on 20,000
random cycles. The table belongs in the slice's sign-off configuration::

    [[inserted]]
    hold = { scan_en = 0 }
    ports = ["scan_in*", "scan_out*"]
    stage = "layout"
    reason = "scan flops are swapped in after the floorplan and stitched after placement"

Results
-------

================================= ==================================
Figure                            Sign-off
================================= ==================================
Setup WNS (func SS)               +50.3 ps
Hold WNS (func FF, shift FF)      +10.7 ps
Setup WNS (shift SS)              +3,469 ps
Clock latency, mean (SS, TT, FF)  219.2, 159.2, 125.8 ps
Clock skew / port skew            20.7 / 12.7 ps
Clock slew (TT)                   29.9 ps
Router violations, DRC            0, 0 (13,148 stock markers)
LVS                               passes (SRAM as its LEF pins)
IR drop                           0.75% (limit 1.0%)
Power                             41.1 mW, 36.8 mW of it the SRAMs
Placed cells, cell area           26,283, 4,356.7 um2
Utilization                       54.0% of an 18,607 um2 core
Wire                              163,335 um on M2 to M6
================================= ==================================

Not checked here: the slack of paths through the SRAMs rests on their typical-only view and is an estimate,
as are their power and the IR drop. The drc check ran on 44 of the die's 216 windows. The flow's own
floorplan check cannot read the routed DEF (it stops on a wire iterator it lacks), so it was run on the
placed DEF only, where the stitched placement before legalization shows 122 cells within the SRAM halo, as
the placement before this pass did (139).
