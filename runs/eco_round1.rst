Timing ECO round 1 on the rebuilt base
======================================

Round 1 of the timing ECO takes both levels to a core_clk period of 869.5 ps. It ran on the routed base
built by the flow of commit 0595961 (the slice of the freeze, and the top rebuilt with one port
reference and 20 ps more hold margin at the slice outputs), with the ECO scripts of commit c05a11a, the
merge of the ECO branch. The top's round builds the slice's first::

    make eco ROUND=1 LEVEL=riez_rco

The slice's round took 11 s and the top's 50 s, each on a copy of its level's finished database. Round
1 repairs where an end has less than 5 ps of setup or 8 ps of hold slack, with the setup uncertainty of
core_clk kept at 27.3 ps, and may only resize, swap thresholds and add buffers.

What the round found and changed
--------------------------------

No end failed at either level before the round, so ``before.ends.rpt`` and ``after.ends.rpt`` are empty
at both. Two slice ends were under the 5 ps setup margin at the slow corner::

    eco before slow setup: 0 failing ends, worst slack 1.9 ps
    eco: pass 1, setup misses 5 ps, hold meets 8 ps
    u_scatter.row_lane1[0][54] -> u_scatter.write1_address[8]    1.9 ps
    u_scan.copy[170] -> u_scan.partial[238]                      4.8 ps

The repair swapped the threshold of three cells and moved none (legalization displaced nothing):

============================== ======================== ======================== =====================================
Cell                           before                   after                    on the path
============================== ======================== ======================== =====================================
u_scatter.row_lane1[0][54]     SDFHx1_ASAP7_75t_R       SDFHx1_ASAP7_75t_L       launch register of write1_address[8]
rebuffer960                    INVx1_ASAP7_75t_R        INVx1_ASAP7_75t_L        next stage of that path
_26950_                        MAJx2_ASAP7_75t_L        MAJx2_ASAP7_75t_R        a load of u_scan.copy[170]
============================== ======================== ======================== =====================================

The round's log gives only the counts, so the cells were found by comparing the round's start table
(``start.cells``) with its final DEF. The write1_address[8] end is no longer among the ten worst setup
ends after the round (the tenth has +19.3 ps). The MAJ gate hangs off the output of
``u_scan.copy[170]``, whose load fell from 4.34 to 4.30 fF, and that end moved from +4.8 to +5.1 ps. It
is now the worst end of the slice. The top had no end under either margin, so its repair did nothing.

The router wired again the ten nets whose wires the incremental session had removed, with no
violation, and the round's wiring and DRC checks found no fault. The clock reports of both levels are
exactly the base's (slice 210.2 to 231.8 ps at the slow corner, top 489.2 to 531.4 ps).

Results
-------

The flow's own figures on parasitics that the round extracted, failing ends and worst slack (ps):

========================= ================ ================ ================ ================
Corner, check             rco_slice before rco_slice after  riez_rco before  riez_rco after
========================= ================ ================ ================ ================
slow, setup               0, +1.9          0, +5.1          0, +51.6         0, +51.5
slow, hold                0, +26.3         0, +26.4         0, +27.7         0, +27.7
fast, setup               0, +202.8        0, +202.6        0, +208.5        0, +208.5
fast, hold                0, +11.3         0, +11.3         0, +12.6         0, +12.6
========================= ================ ================ ================ ================

========== ======== ========== ======= ===== ======= ======================== ===========
Level      resized  Vt-swapped added   moved removed changed, of the base     3% limit
========== ======== ========== ======= ===== ======= ======================== ===========
rco_slice  0        3          0       0     0       3 of 26,283 (0.01%)      788
riez_rco   0        0          0       0     0       0 of 55,642 (0.00%)      1,669
========== ======== ========== ======= ===== ======= ======================== ===========

Cell area (4,356.7 um2 in the slice and 9,628.3 um2 at the top) and the SLVT share (1.7% and 8.3%) did
not move.

The slice's ECO configuration (``signoff/rco_slice_eco.toml``, round 1) passed its whole sign-off in
26 minutes::

    PASS  frozen       7 of 7 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  slack        36 of 36 items passed, 504 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... period_ns=0.8695 setup_slack_ns=0.011291 hold_slack_ns=0.010742 ... eco_changes_pct=0.011414
    SIGNOFF PASS rco_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's worst setup slack of the slice is +11.3 ps at the slow corner, 6.2 ps more than the round's
own +5.1 ps, and its worst hold +10.7 ps at the fast corner. It counts the three swaps as resized cells
(0.011% of 26,283), finds no change in ports, pins, outline, clock tree, logic or placement against the
base's routed layout before fill, and counts 4 nets routed differently. Its equivalence check proves the
round's netlist equal to the slice's synthesized netlist (66 outputs, 5,866 registers and 600 SRAM
inputs), with scan_en at 0.

The top's ECO configuration (``signoff/riez_rco_eco.toml``, round 1 with the slice's round 1) ran in the
sign-off of the netlist freeze, and its figures are in that run record ("Netlist freeze and ECO
sign-off").

What is open
------------

The round's session gives the write1_address[8] end 3.3 ps less than the look-ahead on the same layout
(+1.9 ps against +6.4 ps at 26.1 ps of uncertainty, so +5.2 ps at 27.3 ps), while the copy[170] end
agrees within 0.1 ps. The round extracts its own parasitics after taking the fill out, where the
look-ahead reads the base's final SPEF. We have not traced the difference.

``make equiv-eco`` proves each round's netlist equal to the base's final netlist. In the clean-checkout
``make signoff`` of commit 6a3d6ed both levels passed (run record "Netlist freeze and ECO sign-off").
