Slice, whole sign-off passes
============================

With scan declared as inserted at layout and the twelfth bench run in place, the whole sign-off of the
routed slice (layout of commit a062e03, the slice RTL unchanged since) was run again with ``--record``.
Every check passed, and its figures replaced the slice's rows of ``runs/signoff.csv``. Excerpt of the
verdicts, in the order they finished::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  crossings    4 of 4 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 82 s
    PASS  macros       7 of 7 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 275 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  corners      11 of 11 items passed, 276 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  rtl          7 of 7 items passed, 426 s
    PASS  exceptions   3 of 3 items passed, 436 s
    PASS  clocks       10 of 10 items passed, 436 s
    PASS  constrained  19 of 19 items passed, 436 s
    PASS  sdc          20 of 20 items passed, 436 s
    PASS  routing      5 of 5 items passed, 440 s
    PASS  coverage     3 of 3 items passed, 443 s
    PASS  power        3 of 3 items passed, 539 s
    PASS  bench        15 of 15 items passed, 540 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 928 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rco_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Notes that the run printed and that bound these figures: paths through the SRAMs, their power and the IR
drop rest on the SRAM's typical-only views and are estimates; the SRAM is a black box in the GDS and LVS
(taken as its LEF pins); 5 of 18,264 compare points of the rtl check rest on 20,000 random cycles rather
than a proof (``u_scan.partial`` bits of the prefix adder); the drc check reads a sample of the die's
windows; ASAP7 has one set of RC rules for the slow and the fast corner.

========================= =============
Figure                    Sign-off
========================= =============
Setup WNS                 +50.3 ps
Hold WNS                  +10.7 ps
Synthesized cells         22,014
Cell area                 4,356.7 um2
Die area                  19,215 um2
Power (workload)          41.1 mW
========================= =============
