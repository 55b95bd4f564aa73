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
they signed off are rebuilt unchanged. The run had not ended when the work was first landed: it was
stopped with the session while it wrote the launch revision's hand-off timing reports. It was completed
later on the same build folder and checkout of commit bcad0cc (section "Hand-off, completed").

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
Hand-off views, constraints and reports    done; every report has its result (completed later, see below)
Hand-off constraint comparison             PASS in both modes at every corner, 30 ps tolerance met at every
                                           corner and clock (worst end 34.0 ps, hclk, fast)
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

Hand-off, completed
===================

The stop had cut one timing report (the slice's functional report at the fast corner) in the middle of
its writing. The launch revision's hand-off was then completed on the same build folder and checkout of
commit bcad0cc, in three invocations of make, all with ``REVISION=launch OWN_THREADS=4``:

1. ``make handoff timing-reports handoff-sdc-compare`` found the views and constraint files up to date
   and ran the nine timing reports that the stop had left unrun. Make took the cut report as done by its
   date, and ``timing-reports`` printed "FAIL no result" for it but did not fail, because its loop was
   piped into ``tee``, so make went on to the comparison.
2. With the cut report removed by hand, the same command ran that report and then the comparison, while
   the first invocation's comparison was still running. The two wrote the same session logs at once: the
   first failed on mixed logs ("no path with the hand-off constraints"), the second passed.
3. ``make handoff-sdc-compare`` alone, on an emptied comparison folder, ran the 12 sessions once more in
   15 minutes and passed with exit status 0. Its six results are byte for byte those of the second
   invocation. The figures below are this run's.

Since commit 45dfd82 make removes a partial result itself: a step that was stopped leaves a marker with
its shell's process number, and the next make removes the marked target once that process is gone, and
a failed step's output moves aside. Since commit 10c1366 ``timing-reports`` fails on a report without
its result line (seen failing on this report with its result line taken out).

The timing summary (``build/handoff/launch/timing_summary.txt``), worst slack in ps::

    RESULT rco_slice func slow setup 12.5 tns 0.0 in 32.4 out 138.9 hold 25.1 tns 0.0 in 50.0 out 111.3
    RESULT rco_slice func fast setup 207.5 tns 0.0 in 207.5 out 221.4 hold 10.7 tns 0.0 in 15.5 out 52.9
    RESULT riez_rco func slow setup 35.6 tns 0.0 in 49.8 out 163.4 hold 30.8 tns 0.0 in 61.1 out 130.1
    RESULT riez_rco func fast setup 208.7 tns 0.0 in 208.7 out 307.8 hold 11.7 tns 0.0 in 11.7 out 61.8
    RESULT riez_rco shift fast setup 3761.1 tns 0.0 in 3761.1 out 4461.2 hold 11.7 tns 0.0 in 11.7 out 61.8

The comparison of the hand-off constraints with the committed ones passed at every corner in both modes,
for example::

    tolerance launch fast core_clk stated  30.0 ps, met   36.7 ps at in hold g_port[2].u_skid.entry_record[0][50]$_DFFE_PP_/D from rec_data[178]
    tolerance launch fast hclk     stated  30.0 ps, met   34.0 ps at in hold u_ahb_slave.read_select[2]$_DFFE_PP_/D from ahb_haddr[4]
    PASS sdc compare riez_rco func fast: 2169 ends within 5 ps of the shift of the reference, and none below its clock's tolerance (core_clk 30 ps, hclk 30 ps)
    PASS sdc compare riez_rco shift fast: 30857 ends within 5 ps of the shift of the reference, and none below its clock's tolerance (core_clk 30 ps, hclk 30 ps)

Worst hand-off slack in ps over both modes for each kind of port end, against the 30 ps that the
tolerance table states for the launch revision:

======== ========= ========= ======== ========= ======== ======== =========
corner   clock     in setup  in hold  out setup out hold met      stated
======== ========= ========= ======== ========= ======== ======== =========
slow     core_clk  89.5      100.8    123.7     90.3     89.5     30
typical  core_clk  188.8     59.2     231.7     56.7     56.7     30
fast     core_clk  233.6     36.7     282.9     37.0     36.7     30
slow     hclk      490.1     74.0     643.1     126.6    74.0     30
typical  hclk      636.5     48.1     825.8     81.8     48.1     30
fast     hclk      690.5     34.0     930.2     56.6     34.0     30
======== ========= ========= ======== ========= ======== ======== =========

The hclk input holds that the released revisions meet only at 25 ps (typical) and 18.6 ps (fast) now
keep 48.1 and 34.0 ps, from the launch ECO's hold repair of the AHB-Lite inputs. The tolerance table's
launch rows now give these worst ends as their reasons; the tolerances are unchanged.

Confirmation run, commit 8b58c1e
================================

Commit 8b58c1e has release 1.1's design files, scripts and configurations; after bcad0cc it changes
only the failure handling of make (commits 45dfd82 and 10c1366), the reasons in the tolerance table and
documents. One run of ``make signoff SIGNOFF_REVISIONS=launch`` on a clean clone of it, with an empty
build folder, ran from 06:51 to 09:05 without a stop and exited with status 0. It printed::

    PASS equivalence of the ECO round of rco_slice with the base
    PASS equivalence of the ECO round of riez_rco with the base
    PASS the committed [frozen] table is the launch ECO's
    PASS release compare: 15 files equal the release's
    signoff rco_slice_eco --release: SIGNOFF PASS rco_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff riez_rco_launch --release: SIGNOFF PASS riez_rco_launch: 32 passed; not applicable: antenna, rebuilt
    PASS equivalence of the launch ECO's netlist with the patched RTL
    ...
    PASS sdc compare riez_rco shift fast: 30857 ends within 5 ps of the shift of the reference, and none below its clock's tolerance (core_clk 30 ps, hclk 30 ps)
    signoff: every configuration, every own check and the hand-off of the revisions launch passed

Every figure of both sign-off reports equals that of the release run but the simulators' run times. The
launch revision's synthesized netlist, ECO database and final netlist are byte for byte those of the
release run (its GDS differs in the stream's date). Every own script gave the same result as in the
release run (scan shift through 4 and 16 chains, chain 8 at 3,794 and chain 15 at 101 flops; reset
known on the patched RTL and netlist), and the hand-off's timing summary and its six comparison results
are byte for byte those of the completed hand-off above.

Table of sums
=============

``runs/release_1_1.sha256`` holds the sums of 28 files of the release run's build folder, written by
``scripts/release_compare.py --write`` from a scratch folder whose ``build`` pointed to it: the launch
revision's synthesized netlist, its final DEF, netlist and GDS, and every hand-off file of both levels
but the SPEF (LEF, Liberty of each corner, GDS, netlist and the six stand-alone SDC files). The table was
then compared with the confirmation run's build folder, an independent build from an empty folder, in
the same way::

    PASS release compare: 28 files equal the release's

The hand-off SPEF files are left out of the table. Each is a copy of sign-off's extraction, and the two
builds' copies differ only in their ``*DATE`` line, which holds the time of the extraction. The LEF and
Liberty views, which are written from that extraction, are equal. ``make release-1-1-compare`` runs the
comparison, and ``make release-1-1-compare-bad`` gives it the table with the final GDS's sum changed in
one digit. Against the confirmation build the bad case failed on that file alone, as it must::

    FAIL release compare: build/launch/riez_rco/eco/final/riez_rco.gds differs from the release
    FAIL release compare: 1 of 28 files differ or are missing
    release compare: the bad table failed on the wrong sum of build/launch/riez_rco/eco/final/riez_rco.gds alone

The bad target also fails where a file is missing instead (seen with the hand-off folder absent), and
``make release-1-0-compare-bad`` now checks its own case in the same way. Both comparisons and both bad
cases passed against the confirmation build. The hand-off views exist only once the launch revision has
been signed off and handed off, so a release run that compares this table must run both first.

What was not run
================

The base and ECO configurations' sign-off and own scripts (their layouts are byte for byte those of
release 1.0). CI (``make ci``, 9 of 9 steps) passed on a clean clone of commit bcad0cc with an empty
HOME, beside the release run.
