Slice, routed timing: the scan enable
=====================================

With the router clean, sign-off's timing checks (slack, electrical, clocks) were run on the routed slice.
Functional timing passed at every corner, with 37.2 ps of setup slack at SS and 10.5 ps of hold slack at
FF, against 30.6 and 11.3 ps in the flow's own extraction. Shift mode and the port check failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.033614 ns (at least 0), scan_en to u_input_buffer.entry_data[2][33]$_DFFE_PP_/SE;
         4 of 19406 endpoints miss, by 0.1333 ns in all
    fail hold/shift/FF: -0.022683 ns (at least 0), scan_en to u_input_buffer.entry_data[2][33]$_DFFE_PP_/SE;
         4 of 19406 endpoints miss, by 0.09028 ns in all

Cause
-----

Port buffering at placement leaves out inputs under case analysis, so the ``scan_en`` port still drove eight
SE pins directly. The functional constraints hold ``scan_en`` at 0, so none of the flow's repairs timed its
paths, and in shift mode those eight flops, clocked 45 ps after the reference register, missed hold.

Fix
---

The clock-tree stage puts a buffer on the ``scan_en`` port beside its pin. The stages that repair behind the
tree (clock tree, global route and the ECO) then lift the case analysis on ``scan_en`` and give it a minimum
input delay alone, measured from the mean clock arrival as in shift mode, so that hold is repaired on its
paths while no setup is asked of them at the functional period.

============================ ============== ===============
Figure (sign-off)            Before         After
============================ ============== ===============
Setup WNS, func SS           +37.2 ps       +50.3 ps
Hold WNS, func FF            +10.5 ps       +10.7 ps
Hold WNS, shift SS           -33.6 ps       +25.1 ps
Hold WNS, shift FF           -22.7 ps       +10.7 ps
port_buffers                 fails          passes
Clock latency (SS mean)      219.4 ps       219.2 ps
Clock skew                   21.1 ps        20.7 ps
============================ ============== ===============

The setup gain is placement noise from the rebuilt layout, not an effect of the fix.
