Netlist freeze and ECO sign-off
===============================

This run closed the base revision and froze its netlists. It is one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6a3d6ed with an empty build folder, started at
12:31. It rebuilt both levels to GDS in 5 minutes, ran ECO round 1 on them and proved each round's
netlist equal to the base's, then ran the whole sign-off of the four configurations with
``--record`` in two chains (the base's and the ECO's, each slice before its top), and then the own scripts
and the hand-off of both revisions. The DEF and netlist of both levels equal, byte for byte, those of the
working build from which the look-ahead, the flat timing record and the ECO's trials were taken.

Sign-off
--------

::

    signoff rco_slice--record: SIGNOFF PASS rco_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff riez_rco--record: SIGNOFF PASS riez_rco: 30 passed; not applicable: frozen, antenna, rebuilt, record
    signoff rco_slice_eco--record: SIGNOFF PASS rco_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff riez_rco_eco--record: stopped for memory, run again alone (below)
    SIGNOFF PASS riez_rco_eco: 30 passed; not applicable: antenna, rebuilt, faults, record   (alone)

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

The ECO chain's top did not run inside ``make signoff``. It is meant to wait until the base top's
equivalence checks are done, because each top's run holds about 25 GB at that point and the machine has
47 GB. The wait tested the base top's log before that log existed, the test failed with a shell error
(``[: -lt: unexpected operator``), and the ECO top started beside the base top. It was stopped, before the
memory ran out, by a watch of the free memory, which ended the ECO chain in ``make signoff``; a second
start beside the base top, once its equivalence checks had passed, was stopped the same way. The same
sign-off of ``signoff/riez_rco_eco.toml`` with ``--record`` then ran alone in the same checkout and build
folder from 14:03, when the base top had ended, to 15:00, and passed.
The wait is fixed in commit 897aad0. The
ECO revision's own scripts, which the stopped chain also skipped, ran in the same checkout beside it
(scan shift, SLVT share, insertion delay and skew, flat timing at 869.5 ps), and the summed IR drop
after the ECO top's run.

Own scripts
-----------

Base revision, from ``make signoff``::

    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 16 chains
    RESET KNOWN PASS: control outputs known in 400 core_clk cycles after reset
    RESET KNOWN PASS: control outputs known in 400 core_clk cycles after reset
    PASS slvt rco_slice.def: 1.7% of 26283 cells (458 SLVT), at most 35%
    PASS slvt riez_rco.def: 8.3% of 55642 cells (4612 SLVT), at most 35%
    PASS clock_tree rco_slice slow: insertion 234.8 ps (at most 350), skew 24.5 ps (at most 80), 5874 clock pins
    PASS clock_tree rco_slice typical: insertion 174.8 ps (at most 350), skew 23.5 ps (at most 80), 5874 clock pins
    PASS clock_tree rco_slice fast: insertion 141.3 ps (at most 350), skew 23.2 ps (at most 80), 5874 clock pins
    PASS clock_tree riez_rco slow: insertion 525.6 ps (at most 595), skew 79.2 ps (at most 100), 59835 clock pins
    PASS clock_tree riez_rco typical: insertion 407.7 ps (at most 595), skew 62.9 ps (at most 100), 59835 clock pins
    PASS clock_tree riez_rco fast: insertion 344.9 ps (at most 595), skew 54.6 ps (at most 100), 59835 clock pins
    PASS ir_sum VDD: 1.974% summed over rco_slice 0.748%, riez_rco 1.226%, at most 3.0%
    PASS ir_sum VSS: 1.978% summed over rco_slice 0.719%, riez_rco 1.259%, at most 3.0%
    PASS flat_timing func slow: setup 44.2 ps, hold 26.5 ps, core_clk period 909.0 ps
    PASS flat_timing func fast: setup 229.2 ps, hold 11.3 ps, core_clk period 909.0 ps
    PASS flat_timing shift slow: setup 2449.7 ps, hold 26.5 ps, core_clk period 10000.0 ps
    PASS flat_timing shift fast: setup 3515.0 ps, hold 11.3 ps, core_clk period 10000.0 ps
    PASS utilization: 52.0% of the core, target 52% within 3 points
    PASS slice_row: 8 slices in 1 rows
    PASS slice_gaps: widest gap 11.66 um, limit 12
    PASS clock slew: no constraint limits clock-path slew
    PASS buckets: 24 of 24 runs at 32 and 128 buckets

ECO revision, the same targets with ``REVISION=eco``::

    PASS ir_sum VDD: 2.045% summed over rco_slice_eco 0.782%, riez_rco_eco 1.263%, at most 3.0%
    PASS ir_sum VSS: 2.049% summed over rco_slice_eco 0.752%, riez_rco_eco 1.298%, at most 3.0%

    SCAN SHIFT PASS: 4 chains
    SCAN SHIFT PASS: 16 chains
    PASS slvt rco_slice.def: 1.7% of 26283 cells (458 SLVT), at most 35%
    PASS slvt riez_rco.def: 8.3% of 55642 cells (4612 SLVT), at most 35%
    PASS clock_tree rco_slice slow: insertion 234.8 ps (at most 350), skew 24.5 ps (at most 80), 5874 clock pins
    PASS clock_tree rco_slice typical: insertion 174.8 ps (at most 350), skew 23.5 ps (at most 80), 5874 clock pins
    PASS clock_tree rco_slice fast: insertion 141.3 ps (at most 350), skew 23.2 ps (at most 80), 5874 clock pins
    PASS clock_tree riez_rco slow: insertion 525.6 ps (at most 595), skew 79.2 ps (at most 100), 59835 clock pins
    PASS clock_tree riez_rco typical: insertion 407.7 ps (at most 595), skew 62.9 ps (at most 100), 59835 clock pins
    PASS clock_tree riez_rco fast: insertion 344.9 ps (at most 595), skew 54.6 ps (at most 100), 59835 clock pins
    PASS flat_timing func slow: setup 5.1 ps, hold 26.5 ps, core_clk period 869.5 ps
    PASS flat_timing func fast: setup 209.5 ps, hold 11.3 ps, core_clk period 869.5 ps
    PASS flat_timing shift slow: setup 2449.7 ps, hold 26.5 ps, core_clk period 10000.0 ps
    PASS flat_timing shift fast: setup 3515.0 ps, hold 11.3 ps, core_clk period 10000.0 ps

What was not run
----------------

No configuration ran as a release (``--release``), because a release refuses to record, and the figures
of this run had to be recorded first. The hand-off of both revisions is built at the end of ``make
signoff`` from this commit's rules, which copy the flow's own SPEF. The rules of commit 897aad0, which
hand off sign-off's extraction instead, have not yet run on this build.
