Top, placement: timing repair and the timeout relay
===================================================

With ingress queues of 10 entries, per-queue round robin and registered grants, the top holds 12,936 scan
flops and its queues spread from 480 to 950 um along the north corridor. After the scan chains were mended
(see "Top, placement: scan chains through the slices"), placed timing at the slow corner still missed by
190 ps.

Cause
-----

The misses were the idle flag and the queues' drained flags, which gather one flag from each of the eight
queues, launch FIFOs and slices. Synthesis builds them as chains of wide gates at minimum size (OR5x1,
AND5x1), sized for no wire. Placed across the corridor, each gate then drives a long net at a slow slew.
The worst path ran from the input port ``rec_valid[2]`` to the idle flag's register ``u_idle.sb_idle``
and missed by 189.77 ps. The last points of the router's report (its lines are in the Tool log excerpts,
section "Top, placed timing"):

================================ ========== ======== ============
Point (placed, slow)             Cell       Edge     Arrival
================================ ========== ======== ============
``load_slew10748/Y``             BUFx2      fall     578.34 ps
``_46137_/Y``                    OR5x1      fall     763.93 ps
``_46138_/Y``                    INVx1      rise     886.75 ps
``u_idle.sb_idle`` D pin         SDFHx1     rise     1029.17 ps
================================ ========== ======== ============

The timeout copy from the configuration receiver to each slice's tap, which had missed in an earlier trial
placement with queues of 8 entries, met in this one (+116 ps on ``g_slice[1].u_timeout_tap.cfg_timeout[4]``
without repair).

Fix
---

The top's detailed placement stage now runs ``repair_timing -setup`` on placed wires ahead of legalization,
with a margin of 20 ps and utilization held under 80%. It resized 11,088 cells (4,599 of them by threshold)
and added 5, for 2% more cell area. The SLVT share stays at 3.8%.

Each slice's timeout copy now also passes a relay stage in the RTL (``relay_timeout`` behind its own clock
gate, and ``relay_load``), which placement puts partway along the corridor. Every slice gets the same stage,
and a new timeout reaches the taps one edge later, well within the configuration latency of 16 hclk plus 16
core_clk cycles. The testbench passes every run, with ``FIGURE spread_rate_x1000 4000`` on seeds 1 to 4.
In this placement the relay is margin rather than a fix, since the direct copy met too.

================================ =================== =================== ===================
Figure (placed, slow)            Direct timeout,     Relay, no repair    Relay and repair
                                 no repair
================================ =================== =================== ===================
WNS                              -151.6 ps           -190.4 ps           +84.6 ps
TNS                              -228.9 ps           -207.7 ps           0
Worst timeout path               +116.0 ps           +121.0 ps           +142.5 ps
Hold (ideal clocks)              n/a                 +4.8 ps             +15.6 ps
Cell area                        n/a                 8,845 um2           9,025 um2
================================ =================== =================== ===================

The first column is the original timeout tap run through the same flow, read before repair. With repair it
too closed, at +98.8 ps. The worst paths left are the queues' drained flags (+84.6 ps on
``g_slice[3].u_queue.drained``), the status counters (+97.4 ps) and the queue entries (+110.1 ps).

These figures come from ideal clocks at the slow corner alone. The clock tree will delay the top's flops to
the slices' register arrival and adds skew between the mid-strip logic and the far taps, so the long
corridor paths have yet to be judged on a built tree and routed wires.
