===========
Release 1.1
===========

Release 1.1 is commit bcad0cc. It adds the launch revision, the 1.15 GHz revision with the launch port
mask, and leaves release 1.0's base and ECO revisions as they were. One run of ``make signoff
SIGNOFF_REVISIONS=launch`` on a clean clone of that commit, with an empty build folder, started at 03:17
and ran, in order:

* both levels from synthesis to GDS and ECO round 1, with the round proved equal to the base at both
  levels;
* the launch ECO, whose change report gave exactly the committed [frozen] table;
* the comparison of release 1.0's layouts and views with the sums of its release build
  (``runs/release_1_0.sha256``): all 15 files equal, GDS stream dates aside;
* the equivalence checker on the launch netlist against a reference written from the patched RTL;
* the whole sign-off of ``rco_slice_eco`` and then ``riez_rco_launch``, both with ``--release``;
* the launch revision's own scripts, its hand-off with timing reports, and the comparison of its
  hand-off constraints with the committed ones.

A whole run of all five configurations takes about four and a half hours, longer than the session left,
so release 1.0's configurations were not signed off again. The byte comparison shows that the databases
they signed off are rebuilt unchanged. The run had not ended when the work was landed: the row below
marked "running" had not given its result, and the run was stopped with the session.

Results
=======

========================================== =================================================================
Item                                       Result
========================================== =================================================================
Builds, ECO round 1 and its equivalence    done; round 1 equal to the base at both levels
Launch ECO                                 457 cells changed (0.82% of 55,642), committed [frozen] table
                                           equal to the one the ECO gives
Release 1.0 byte comparison                PASS, 15 of 15 files equal
Launch equivalence with the patched RTL    EQUIVALENT
rco_slice_eco, ``--release``               SIGNOFF PASS, 30 checks passed
riez_rco_launch, ``--release``             SIGNOFF PASS, 32 checks passed
SLVT share                                 slice 1.7%, top 8.3% of 55,948 cells
Scan shift                                 PASS, 4 slice chains and 16 top chains
Clock tree, slow / typical / fast          hierarchy 525.7 / 407.7 / 344.9 ps insertion,
                                           79.3 / 62.9 / 54.6 ps skew; slice 234.8 ps, 24.5 ps (slow)
Summed IR drop                             VDD 2.045%, VSS 2.049% (slice 0.75 to 0.78%, top 1.26 to
                                           1.30%) (e)
Flat timing                                PASS at both corners in both modes: func setup +5.1 ps (slow), hold +11.3 ps (fast)
Known control outputs after reset          PASS on the patched RTL and on the launch netlist (400 core_clk cycles)
Hand-off and constraint comparison         running when the work was landed (timing reports and comparison)
========================================== =================================================================

Lines of riez_rco_launch's sign-off report::

    PASS  frozen       7 of 7 items passed, 400 s
            note: placement: frozen.except allows 68 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  slack        36 of 36 items passed, 636 s
    PASS  equiv        6 of 6 items passed, 958 s
    PASS  rtl          6 of 6 items passed, 693 s
    PASS  ir           2 of 2 items passed, 1916 s
    PASS  faults       10 of 10 items passed, 288 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS riez_rco_launch: 32 passed; not applicable: antenna, rebuilt

Its figures: setup +34.4 ps, hold +11.7 ps, power 365.8 mW (e), IR drop VDD 1.26% and VSS 1.30% (e),
457 cells changed, masked-port rate 3,000 records per 1,000 cycles, spread 4,000, single 1,000, the
stall run 2,967 and 58 as in release 1.0 and 0 after masking the stalled port, arrival latency 6 cycles.
The layout and netlist equal those of the development build of commit d0c9cae, whose partial sign-off
recorded the figures in ``runs/signoff.csv`` (run record "Launch ECO").

What was not run
================

The base and ECO configurations' sign-off and own scripts (their layouts are byte for byte those of
release 1.0). The launch revision's hand-off, timing reports and constraint comparison did not finish in
the release run, so its stated tolerance of 30 ps is not yet confirmed. CI (``make ci``, 9 of 9 steps) passed on a clean clone of commit bcad0cc with an empty
HOME, beside the release run.
