Release 1.2
===========

Release 1.2 adds the spare revision (the next stepping's tapeout database, with spare cells) and the
metal revision (its first metal-only change, LAUNCH_BUSY and REVISION) at 1.15 GHz. The design files,
scripts and configurations are those of commit da18c2e; the commits after it change only documents and
records. Every figure below comes from the clean-checkout run of this section unless a section names
another run.

Clean-checkout run
------------------

A clone of commit da18c2e, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_REVISIONS="spare metal"

from 18:18 to 21:32 (193.8 minutes, exit 0). In that one run make:

* built both levels to GDS, ECO round 1 on them and the launch ECO, and proved round 1 equal to the base
  on both levels (equivalence checker);
* compared release 1.0's rebuilt layouts and views with ``runs/release_1_0.sha256`` (``PASS release
  compare: 15 files equal the release's``) and release 1.1's synthesized launch netlist and launch
  layouts with ``runs/release_1_1.sha256`` (``PASS release compare: 4 files equal the release's``);
* built the spare revision on both levels and the metal change on the spare top, and proved each netlist
  equal to its RTL: ``PASS spare-equiv-slice``, ``PASS spare-equiv-top``, ``PASS metal-equiv``;
* ran the three new configurations' whole sign-off as releases, the slice first and the tops one after
  the other;
* ran every own script of both revisions, and each one's hand-off with timing reports and the comparison
  of its hand-off constraints with the committed ones.

The run's last lines::

  signoff rco_slice_spare --release: SIGNOFF PASS rco_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff riez_rco_spare --release: SIGNOFF PASS riez_rco_spare: 32 passed; not applicable: antenna, rebuilt
  signoff riez_rco_metal --release: SIGNOFF PASS riez_rco_metal: 32 passed; not applicable: antenna, rebuilt
  ...
  signoff: every configuration, every own check and the hand-off of the revisions spare metal passed

The sign-off verdicts, from each run's report:

================ ============ ======================= ============ =========== ======== ===== ===== =========
configuration    verdict      checks                  setup, slow  hold        IR drop  DRC   LVS   changes
================ ============ ======================= ============ =========== ======== ===== ===== =========
rco_slice_spare  SIGNOFF PASS 30 passed, 4 N/A        +11.3 ps     +10.7 ps    0.78%    0     pass  270 added
riez_rco_spare   SIGNOFF PASS 32 passed, 2 N/A        +30.7 ps     +11.7 ps    1.30%    0     pass  594 added
riez_rco_metal   SIGNOFF PASS 32 passed, 2 N/A        +29.0 ps     +11.7 ps    1.30%    0     pass  none
================ ============ ======================= ============ =========== ======== ===== ===== =========

The N/A checks are antenna (the kit has no antenna rules) and rebuilt (no rebuilt view is listed), and in
the slice also levels and faults. Slack is sign-off's own, at 869.5 ps on the level's own parasitics with
the slices timed by their views. Sign-off's frozen check passes on all three: the spare levels add 270
and 594 cells and remove, resize or move none (54 and 247 nets rerouted by the tie nets and, at the top,
the scan balance), and the metal revision changes no cell (332 nets rerouted) with its base layers kept
and the clock tree's exception exactly the 12 flops that the change joined. riez_rco_metal's faults check
catches 21 of 21 planted faults, and its coverage is 100% of lines and branches with 100% of mutants
killed. Each record check passes against ``runs/signoff.csv`` (figures within 2%; the rows were written
before the scan balance, from the development build of commit 9da6463).

riez_rco_metal's log, check by check, with the times that sign-off prints::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  crossings    12 of 12 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 137 s
  PASS  design       14 of 14 items passed, 169 s
  PASS  frozen       7 of 7 items passed, 212 s
  PASS  parasitics   3 of 3 items passed, 252 s
  PASS  electrical   13 of 13 items passed, 253 s
  PASS  slack        36 of 36 items passed, 259 s
  PASS  corners      11 of 11 items passed, 260 s
  PASS  grid         7 of 7 items passed, 303 s
  PASS  macros       7 of 7 items passed, 404 s
  PASS  rtl          6 of 6 items passed, 518 s
  PASS  equiv        6 of 6 items passed, 538 s
  PASS  lvs          7 of 7 items passed, 702 s
  PASS  power        4 of 4 items passed, 727 s
  PASS  bench        16 of 16 items passed, 849 s
  PASS  exceptions   3 of 3 items passed, 913 s
  PASS  clocks       16 of 16 items passed, 914 s
  PASS  constrained  19 of 19 items passed, 914 s
  PASS  sdc          21 of 21 items passed, 914 s
  PASS  ir           2 of 2 items passed, 1171 s
  PASS  gatesim      24 of 24 items passed, 1238 s
  PASS  routing      5 of 5 items passed, 1283 s
  PASS  mutants      2 of 2 items passed, 1640 s
  PASS  drc          3 of 3 items passed, 3179 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       21 of 21 items passed, 495 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS riez_rco_metal: 32 passed; not applicable: antenna, rebuilt

The spare and metal tops' DEF and netlists equal the development build's of the same commit byte for
byte, and the spare slice's DEF equals the one before the scan balance, which touches the top alone.

Own scripts
-----------

From the run's ``own_spare.log`` and ``own_metal.log``:

====================================== ======================================= =======================================
check                                  spare                                   metal
====================================== ======================================= =======================================
flat timing, func, slow / fast         setup +5.1 / +210.0 ps, hold +26.5 /    setup +5.1 / +209.4 ps, hold +26.5 /
                                       +11.3 ps                                +11.3 ps
flat timing, shift, slow / fast        hold +26.5 / +11.3 ps                   hold +26.5 / +11.3 ps
clock tree through the hierarchy, slow 525.7 ps, skew 79.3 ps (59,839 pins)    525.9 ps, skew 79.3 ps (59,843 pins)
clock tree of the slice, slow          234.8 ps, skew 24.5 ps                  the spare slice
SLVT share, slice / top                1.7% / 8.2%                             1.7% / 8.2%
summed IR drop, VDD / VSS              2.045% / 2.050% (at most 3.0%)          2.045% / 2.050% (at most 3.0%)
scan shift                             PASS, 4 slice and 16 top chains         PASS, chain 15 at 109 flops
known outputs after reset              PASS on RTL and netlists                PASS on the metal RTL and netlists
floorplan check                        PASS: slice 54.2% of its core, gaps     PASS: the spare slice, gaps 11.66 um,
                                       11.66 um, chains 856 to 858 and 101     chains 856 to 858 and 109
====================================== ======================================= =======================================

The floorplan check's scan item failed both tops in the first runs below (chain 8 at 860, from the launch
ECO). The spare stage now balances the chains (run record "Spare stage", section "Scan balance").

Hand-off
--------

``make handoff timing-reports handoff-sdc-compare`` with ``REVISION=spare`` and ``metal`` built each
revision's views from its release sign-off's parasitics, timed both levels in both modes at every corner,
and compared the hand-off constraints with the committed ones. In both modes at every corner every port
end lies within 5 ps of the reference's shift (2,169 ends in func mode, 30,857 and 30,873 in shift mode)
and meets the 30 ps tolerance of the integration notes. The worst ends, the same in both modes but at the
slow core_clk corner of shift mode (90.3 ps, an lch_data output hold):

======== ======= ============================ ============================
revision corner  core_clk, worst end          hclk, worst end
======== ======= ============================ ============================
spare    slow    89.5 ps (rec_valid setup)    74.4 ps (ahb_hwdata hold)
spare    typical 56.7 ps (lch_data hold)      48.2 ps (ahb_haddr hold)
spare    fast    36.7 ps (rec_data hold)      34.1 ps (ahb_haddr hold)
metal    slow    76.8 ps (lch_valid setup)    74.8 ps (ahb_hwdata hold)
metal    typical 56.6 ps (lch_data hold)      49.7 ps (ahb_hwdata hold)
metal    fast    36.6 ps (rec_data hold)      34.7 ps (ahb_hwdata hold)
======== ======= ============================ ============================

The metal revision's slow core_clk worst end moves from an input (89.5 ps) to the lch_valid output setup
(76.8 ps): the busy flags' new loads on the lch_valid registers' outputs.

First runs, commit 9da6463
--------------------------

Release 1.2 was first named at commit 9da6463 and signed off in the development build, not in one
clean-checkout run, which did not fit that session:

* rco_slice_spare SIGNOFF PASS (30 checks) and riez_rco_spare SIGNOFF PASS (32 checks, setup +29.6 ps,
  hold +11.7 ps) as releases, each after a ``--record`` run that wrote its rows of ``runs/signoff.csv``;
* riez_rco_metal SIGNOFF FAIL as a release on its first layout: 31 checks passed, DRC, LVS and faults
  among them, and electrical's port_buffers item failed, because 11 AHB inputs fed spare gates of the
  read decode with no buffer between (setup +28.4 ps). The cone script was mended to read a port behind
  its buffers (run record "Metal-only change", section "Ports behind their buffers"), and on the mended
  layout ``--only`` runs of electrical, frozen, slack, equiv, rtl, routing, lvs and crossings passed
  (setup +28.2 ps, 309 nets rerouted); its whole release run did not fit that session;
* every own script of both revisions passed but the floorplan check, which failed both tops on chain
  balance (856 to 860);
* a clean checkout rebuilt release 1.0's 15 files, release 1.1's launch layouts and the spare and metal
  layouts byte for byte.

Commit da18c2e adds the scan balance to the spare stage, which changes the spare and metal tops' scan
nets, so every sign-off above was made again, in the clean-checkout run of this record.
