Look-ahead to 1.15 GHz on the routed base of commit caea995
============================================================

The boost bin moves core_clk to 1.15 GHz after the netlist freeze, and the ECO rounds may change at most
3% of each level's instances. Before the base is frozen we timed its routed layouts (commit caea995, the
slice of the freeze and the top of its signed-off pass) at a core_clk period of 869.5 ps. The functional
SDCs read the period from CORE_PERIOD_PS, so the setup uncertainty (3%, 26.1 ps) and the port budgets
follow it. hclk stays at 2.5 ns, and the shift SDCs, with their 10 ns shift clock, do not depend on it.

How it was run
--------------

``make lookahead`` times three kinds of session, each in both modes at the slow and fast corners: the
slice alone on its netlist and SPEF, the top alone with the slices' Liberty views as sign-off times it,
and the hierarchy flat with both netlists and each slice instance's SPEF, as the flat timing check reads
them. Every end below a margin (10 ps here) gets a class from its start and end point, and the cells on
the worst path to each setup end below the margin are counted by level and threshold. The build root, the
period and the margin are make variables, and the SDCs are those of the checkout::

    make -j4 THREADS=1 lookahead BUILD_ROOT=<base build>                          # 869.5 ps
    make -j4 THREADS=1 lookahead BUILD_ROOT=<base build> LOOKAHEAD_PERIOD_PS=909

The twelve sessions took 8 minutes, four at a time on one thread each. A flat session takes 6 minutes
and 4 GB. At 909 ps the flat sessions give the flat timing check's own figures (setup +44.2 and
+262.9 ps, hold -2.5 and -11.9 ps), and the levels alone lie within a few ps of sign-off: the slice
+44.2 ps against sign-off's +50.3 ps, the top +106.8 against +103.6 ps (slow corner, setup).

Results
-------

Each cell gives the failing ends, and the worst slack where an end of that class lies below +10 ps
(``>10`` otherwise), in functional mode. Boundary means slice to top and top to slice, and no end from
one slice to another lies below +10 ps. SRAM paths are counted in their class as well. Shift mode gives
the same hold figures, and its setup slack is at least 2,587 ps everywhere.

========================== ============ ============ ============ ============ ============
Session, corner, check     Inside slice Boundary     Ports        Top          SRAM
========================== ============ ============ ============ ============ ============
Flat, slow, setup          0, +5.9      0, >10       0, >10       0, >10       0, >10
Flat, slow, hold           0, >10       0, >10       2, -2.5      0, >10       0, >10
Flat, fast, setup          0, >10       0, >10       0, >10       0, >10       0, >10
Flat, fast, hold           0, >10       0, +4.6      304, -11.9   0, +9.0      0, >10
Top alone, slow, setup     n/a          0, >10       0, >10       0, >10       n/a
Top alone, slow, hold      n/a          0, >10       0, >10       0, >10       n/a
Top alone, fast, setup     n/a          0, >10       0, >10       0, >10       n/a
Top alone, fast, hold      n/a          0, >10       0, +6.7      0, +9.0      n/a
Slice alone, slow, setup   0, +5.9      n/a          0, >10       n/a          0, >10
Slice alone, slow, hold    0, >10       n/a          0, >10       n/a          0, >10
Slice alone, fast, setup   0, >10       n/a          0, >10       n/a          0, >10
Slice alone, fast, hold    0, >10       n/a          0, >10       n/a          0, >10
========================== ============ ============ ============ ============ ============

Setup is met in every session: the worst end is +5.9 ps inside the slice at the slow corner (+44.2 ps at
909 ps), the top alone has +72.4 ps, and every fast-corner setup slack is above +200 ps. With the 27.3 ps
of uncertainty locked for 1.10 GHz in place of 26.1 ps the slice keeps +4.7 ps. The 24 flat ends below
+10 ps are three ends in each slice copy, in the prefix scan and the scatter (the worst:
``u_scan.copy[170]`` to ``u_scan.partial[238]``, +5.9 ps). The only failing ends are the flat hold misses
at the input ports that the flat timing check already lists, and they are the same at 909 ps.

Instance budget
---------------

We count the standard cells of each level's final netlist, which are the instances that a resize, a
threshold swap or an added buffer changes. Fill, decap and tap cells are left out, since an ECO changes
them only as a consequence of a placement, and counting them would more than double the budget. The
slice's count applies once, to the master.

========== =============== ============================== =================
Level      Standard cells  Fill, decap and tap cells      3% budget a round
========== =============== ============================== =================
rco_slice  26,283          46,343                         788
riez_rco   53,976          220,518                        1,619
========== =============== ============================== =================

Cost and limits
---------------

No setup end fails, so a setup fix at 1.15 GHz costs nothing on these parasitics. Lifting the three ends
of each slice above +10 ps touches at most 63 distinct cells of the master (19 RVT, 32 LVT, 12 SLVT, the
registers at both ends included), 8% of its budget. The hold misses at the ports, if they stand, would
take one delay cell at each of the 153 input ports involved (298 ends from rec_data, 5 from lch_ready and
1 from sb_flush, as a listing of every failing end on this layout showed), 9% of the top's budget.

The frozen clock tree limits hold, not setup. The top's registers are clocked 40.3 ps later than the
slice registers at the slow corner (mean 539.5 against 499.2 ps) and 26.2 ps later at the fast one (352.1
against 325.9 ps). In the flat session the port budgets count from the register nearest the mean of all
59,835 registers, which is a slice register, so the top's port registers capture late against it, and
these ends fail hold. Top to slice paths launch late and lose that skew for setup, yet their worst end
keeps +83.9 ps in the top alone at the slow corner, and the SRAM paths keep more than +100 ps, so neither
the tree's balance nor macro placement or pins limits setup at this period. The margin that is left sits
in the slice's own paths, whose launching registers are clocked about 50 ps after the capturing ones (OCV
derates included).

What was not checked
--------------------

The flat sessions, like the flat timing check, leave 752 drivers without parasitics: 560 are the slices'
output buffers, whose nets the top's SPEF continues (a mean of 5.2 fF and at most 19.4 fF of top wire),
and 192 are SRAM outputs (``rd_out[61]`` to ``rd_out[63]`` of each macro) that the SPEF leaves out.
Another 679 drivers, mostly into the slices' input buffers, are only partly annotated. Flat slice-to-top
setup is therefore optimistic and its hold pessimistic. A trial that added each of those 560 nets'
capacitance from the top SPEF as a lumped load left setup unchanged, with no boundary end within 100 ps.
The top alone sees those nets fully through the views. The parasitics are one extraction for every
corner, as in sign-off, and the SRAMs have a typical view only, so the SRAM paths are estimates.

On the rebuilt base
-------------------

The tables above were made on the layout of commit caea995. The base has since been rebuilt by the flow
of commit 0595961, with one reference register for the port budgets and 20 ps more hold margin at the
registers that slice outputs feed (flat timing record, "Flat timing: one reference for the port budgets,
and hold at the slice outputs"). The slice is unchanged, and the top now has 55,642 cells. We ran the
same ``make lookahead`` on it at 869.5 ps with the +10 ps margin.

No end fails in any session, class, mode or corner. The table gives the worst slack of each session in
functional mode (ps).

=============== ============ ============ ============ ============ =================
Session         Slow setup   Slow hold    Fast setup   Fast hold    Ends under +10 ps
=============== ============ ============ ============ ============ =================
Flat            +5.9         +26.5        +210.7       +11.3        24
Top alone       +54.2        +27.2        +210.2       +12.6        0
Slice alone     +5.9         +26.3        +207.7       +11.3        3
=============== ============ ============ ============ ============ =================

The ends under +10 ps are all slow-corner setup ends inside the slice, the same three in each slice copy
as before (``u_scan.copy[170]`` to ``u_scan.partial[238]`` at +5.9 ps, then
``u_scatter.row_lane1[0][54]`` to ``u_scatter.write1_address[8]`` at +6.4 ps and
``u_scan.copy[480]`` to ``u_scan.partial[557]`` at +8.9 ps). Shift mode gives the same hold figures and
at least +2,449.7 ps of setup. The port hold misses of the first table are gone: flat hold is +26.5 ps
at the slow corner and +11.3 ps at the fast one, where it was -2.5 and -11.9 ps, and the ports class
has no end under +10 ps. The top alone keeps +54.2 ps of setup, 18.2 ps less than on caea995, which
still leaves the slice's paths as the only ones near the period.

Lifting the slice's three ends above +10 ps still touches at most 63 cells of the master (19 RVT,
32 LVT, 12 SLVT). The clock arrivals are as before within 2 ps: the top's registers are clocked 39.8 ps
after the slice registers at the slow corner (mean 540.5 against 500.7 ps) and 26.2 ps at the fast one
(353.5 against 327.3 ps). The flat sessions leave the same 752 drivers without parasitics and 679 only
partly annotated.

The instance budget of the top follows its new cell count. Counted as in section Instance budget, from
each level's final DEF:

========== =============== ============================== =================
Level      Standard cells  Fill, decap and tap cells      3% budget a round
========== =============== ============================== =================
rco_slice  26,283          46,343                         788
riez_rco   55,642          220,616                        1,669
========== =============== ============================== =================
