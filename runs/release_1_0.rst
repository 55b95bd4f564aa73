Release 1.0
===========

This run is release 1.0. It is one ``make signoff`` on a clean checkout of commit cd62d19 with an empty
build folder, started at 16:59:34. It rebuilt both levels to GDS, ran ECO round 1 on them and proved
each round's netlist equal to the base's (17:05), then ran the whole sign-off of the four configurations
as releases (``signoff run --release``; ``signoff/pending`` is empty): the two slices side by side (done
at 17:24 and 17:22), the base top (17:24 to 18:16) and then the ECO top (18:16 to 19:02). After that it
ran the own scripts of both revisions, the hand-off of both with its timing reports, and the comparison
of the hand-off constraints with the committed ones, the two revisions side by side.

The routed DEF and final netlists of both levels, and the netlists of the ECO round, equal byte for byte
those of the recorded freeze run of commit 6a3d6ed (run record "Netlist freeze and ECO sign-off"). So
each release check ``record`` found the figures of ``runs/signoff.csv``.

A first release run, of commit b5af089 from 15:40, lost its ECO top: the wait of that commit started it
once the base top's equivalence checks had passed, and the kernel stopped it for memory four minutes
later (its main process held 11 GB beside the base top's run). Its other three configurations passed as
releases (rco_slice 30 checks, rco_slice_eco 30, riez_rco 31). Commit cd62d19 makes the ECO top wait
until the base chain has ended, and adds the comparison of the hand-off constraints to the run.

Sign-off
--------

From the run's log::

    PASS equivalence of the ECO round of rco_slice with the base
    PASS equivalence of the ECO round of riez_rco with the base
    signoff rco_slice_eco --release: SIGNOFF PASS rco_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff rco_slice --release: SIGNOFF PASS rco_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff riez_rco --release: SIGNOFF PASS riez_rco: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff riez_rco_eco --release: SIGNOFF PASS riez_rco_eco: 31 passed; not applicable: antenna, rebuilt, faults

From each configuration's ``report.json``:

========================= ============ ============ ============ ============
figure                    rco_slice    riez_rco     rco_slice    riez_rco
                          1.10 GHz     1.10 GHz     1.15 GHz     1.15 GHz
========================= ============ ============ ============ ============
period (ns)               0.909        0.909        0.8695       0.8695
setup slack (ps)          +50.3        +71.8        +11.3        +51.9
hold slack (ps)           +10.7        +11.7        +10.7        +11.7
power (mW, estimate)      41.1         354.4        42.4         365.7
IR drop (%, estimate)     0.75         1.26         0.78         1.30
placed cells              26,283       55,642       26,283       55,642
ECO changes (% of cells)  n/a          n/a          0.011        0.000
========================= ============ ============ ============ ============

Own scripts
-----------

Base revision, from the run's log (the scan shift and reset lines are the testbenches' own)::

    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 16 chains
    RESET KNOWN PASS: control outputs known in 400 core_clk cycles after reset
    RESET KNOWN PASS: control outputs known in 400 core_clk cycles after reset
    PASS slvt rco_slice.def: 1.7% of 26283 cells (458 SLVT), at most 35%
    PASS slvt riez_rco.def: 8.3% of 55642 cells (4612 SLVT), at most 35%
    PASS clock_tree rco_slice slow: insertion 234.8 ps (at most 350), skew 24.5 ps (at most 80), 5874 clock pins
    PASS clock_tree riez_rco slow: insertion 525.6 ps (at most 595), skew 79.2 ps (at most 100), 59835 clock pins
    PASS ir_sum VDD: 1.974% summed over rco_slice 0.748%, riez_rco 1.226%, at most 3.0%
    PASS ir_sum VSS: 1.978% summed over rco_slice 0.719%, riez_rco 1.259%, at most 3.0%
    PASS flat_timing func slow: setup 44.2 ps, hold 26.5 ps, core_clk period 909.0 ps
    PASS flat_timing func fast: setup 229.2 ps, hold 11.3 ps, core_clk period 909.0 ps
    PASS flat_timing shift slow: setup 2449.7 ps, hold 26.5 ps, core_clk period 10000.0 ps
    PASS flat_timing shift fast: setup 3515.0 ps, hold 11.3 ps, core_clk period 10000.0 ps
    PASS utilization: 52.0% of the core, target 52% within 3 points
    PASS slice_row: 8 slices in 1 rows
    PASS slice_gaps: widest gap 11.66 um, limit 12
    PASS buckets 32 test=workload          (and 23 more runs at 32 and 128 buckets, all PASS)
    PASS clock slew: no constraint limits clock-path slew

The clock tree passes at the typical and fast corners too (slice 174.8/23.5 and 141.3/23.2 ps, top
407.7/62.9 and 344.9/54.6 ps).

ECO revision, the same scripts with ``REVISION=eco``::

    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 16 chains
    PASS slvt rco_slice.def: 1.7% of 26283 cells (458 SLVT), at most 35%
    PASS slvt riez_rco.def: 8.3% of 55642 cells (4612 SLVT), at most 35%
    PASS clock_tree rco_slice slow: insertion 234.8 ps (at most 350), skew 24.5 ps (at most 80), 5874 clock pins
    PASS clock_tree riez_rco slow: insertion 525.6 ps (at most 595), skew 79.2 ps (at most 100), 59835 clock pins
    PASS ir_sum VDD: 2.045% summed over rco_slice_eco 0.782%, riez_rco_eco 1.263%, at most 3.0%
    PASS ir_sum VSS: 2.049% summed over rco_slice_eco 0.752%, riez_rco_eco 1.298%, at most 3.0%
    PASS flat_timing func slow: setup 5.1 ps, hold 26.5 ps, core_clk period 869.5 ps
    PASS flat_timing func fast: setup 209.5 ps, hold 11.3 ps, core_clk period 869.5 ps
    PASS flat_timing shift slow: setup 2449.7 ps, hold 26.5 ps, core_clk period 10000.0 ps
    PASS flat_timing shift fast: setup 3515.0 ps, hold 11.3 ps, core_clk period 10000.0 ps

Hand-off and timing reports
---------------------------

``make handoff`` wrote 30 files for each revision (``handoff base: 30 files in build/handoff/base``, the
same for eco). The summary lines of ``make timing-reports``, with the committed constraints, in ps
(worst slack over all ends, then over the input and the output paths alone)::

    base, 909 ps
    RESULT rco_slice func slow setup 50.3 tns 0.0 in 51.0 out 153.5 hold 25.1 tns 0.0 in 50.0 out 111.3
    RESULT rco_slice func typical setup 167.6 tns 0.0 in 167.6 out 206.1 hold 19.2 tns 0.0 in 29.7 out 73.8
    RESULT rco_slice func fast setup 225.6 tns 0.0 in 225.6 out 235.7 hold 10.7 tns 0.0 in 15.8 out 52.6
    RESULT rco_slice shift slow setup 3469.2 tns 0.0 in 3469.2 out 3517.2 hold 25.1 tns 0.0 in 50.0 out 111.3
    RESULT riez_rco func slow setup 71.8 tns 0.0 in 71.8 out 186.0 hold 26.9 tns 0.0 in 26.9 out 130.1
    RESULT riez_rco func typical setup 176.9 tns 0.0 in 176.9 out 280.8 hold 18.2 tns 0.0 in 18.2 out 87.1
    RESULT riez_rco func fast setup 227.2 tns 0.0 in 227.2 out 326.4 hold 11.7 tns 0.0 in 11.7 out 61.8
    RESULT riez_rco shift slow setup 2814.6 tns 0.0 in 2814.6 out 4177.8 hold 26.9 tns 0.0 in 26.9 out 130.1
    eco, 869.5 ps
    RESULT rco_slice func slow setup 12.5 tns 0.0 in 32.4 out 138.9 hold 25.1 tns 0.0 in 50.0 out 111.3
    RESULT rco_slice func typical setup 149.1 tns 0.0 in 149.1 out 191.5 hold 19.2 tns 0.0 in 29.7 out 73.8
    RESULT rco_slice func fast setup 207.5 tns 0.0 in 207.5 out 221.4 hold 10.7 tns 0.0 in 15.5 out 52.9
    RESULT riez_rco func slow setup 53.1 tns 0.0 in 53.1 out 163.5 hold 26.9 tns 0.0 in 26.9 out 130.1
    RESULT riez_rco func typical setup 158.3 tns 0.0 in 158.3 out 262.3 hold 18.2 tns 0.0 in 18.2 out 87.1
    RESULT riez_rco func fast setup 208.7 tns 0.0 in 208.7 out 307.9 hold 11.7 tns 0.0 in 11.7 out 61.8

The other shift-mode lines are in ``build/handoff/REVISION/timing_summary.txt``; none is below +10.7 ps.
These reports read the hand-off SPEF, which is sign-off's extraction, and the slice's hand-off Liberty
at the top, so the top's and the ECO slice's setup figures differ a little from sign-off's (53.1 against
51.9 ps at the ECO top, 12.5 against 11.3 ps at the ECO slice).

Hand-off constraints against the committed ones
-----------------------------------------------

``make handoff-sdc-compare`` passed at every corner in both modes on both revisions (2,153 port ends in
functional mode, 30,825 in shift mode). The committed constraints count the port delays from the
reference register's late arrival for maximum delays and its early one for minimum delays; the hand-off
constraints from the mean arrival. Every end's slack moved by that gap within 0.1 ps. Functional mode,
core_clk, in ps (the gap, then the worst committed and hand-off slack)::

    corner    gap late/early   in setup       out setup      in hold        out hold
    base slow   39.7 / 39.7     71.8 -> 111.5  186.0 -> 146.3  61.1 -> 100.8  130.1 ->  90.3
    base typ    30.5 / 30.5    176.9 -> 207.4  280.8 -> 250.3  28.7 ->  59.2   87.1 ->  56.6
    base fast   24.9 / 24.9    227.2 -> 252.1  326.4 -> 301.5  11.7 ->  36.7   62.0 ->  37.0
    eco slow    39.7 / 39.7     53.1 ->  92.8  163.5 -> 123.8  61.1 -> 100.8  130.1 ->  90.3
    eco typ     30.5 / 30.5    158.3 -> 188.8  262.3 -> 231.8  28.7 ->  59.2   87.1 ->  56.6
    eco fast    24.9 / 24.9    208.7 -> 233.6  307.9 -> 283.0  11.7 ->  36.7   62.0 ->  37.0

For hclk the gap is 10.5/10.5 ps (slow), 7.5/7.0 (typical) and 6.1/5.1 (fast); the lowest hand-off slack
of any port end is the hclk input hold at the fast corner, +18.6 ps. The comparison failed, as it must,
on an arrival table with the top's slow core_clk arrival 101.5 ps early (``tests/cases``; 1,909 of 2,153
ends off the expected shift, and hold at some input ends negative), and on a hand-off log with one end
set to -3 ps (a negative slack), both run by hand on the frozen build before this run.

What was not run
----------------

``make signoff`` does not run ``make handoff-sdc-compare-bad``; it ran by hand as above, through its
scripts rather than the make target.
