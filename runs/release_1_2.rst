Release 1.2
===========

Release 1.2 adds the spare revision (the next stepping's tapeout database, with spare cells) and the
metal revision (its first metal-only change, LAUNCH_BUSY and REVISION) at 1.15 GHz. The design files,
scripts and configurations are those of commit 9da6463.

What was run
------------

A whole clean-checkout run of ``make signoff SIGNOFF_REVISIONS="spare metal"`` was not run. It would
rebuild both levels, ECO round 1 and the launch ECO, build both new revisions, sign off the three new
configurations (the tops one after the other, about an hour each), and run the own scripts and hand-off
of both revisions: about four hours, which did not fit the session that built the revisions. The release
rests on the runs below instead, and the clean-checkout run stays open.

Clean-checkout build. A clone of commit 62312a9 (the release's design files and scripts) with an empty
build folder ran ``make spare metal-eco``, which built both levels to GDS, ECO round 1 of the slice, the
launch ECO, the spare stage on both levels and the metal change, in about 15 minutes. Then:

* ``scripts/release_compare.py runs/release_1_1.sha256 --only build/launch/``: the launch revision's
  synthesized netlist and final DEF, netlist and GDS equal release 1.1's table (4 files);
* ``scripts/release_compare.py runs/release_1_0.sha256``, after the same clone built the base's final
  files and the ECO round's top as well (``make LEVEL=rco_slice finish``, ``make LEVEL=riez_rco finish``
  and ``make eco ROUND=1 LEVEL=riez_rco``): all 15 files equal release 1.0's table;
* the spare slice's DEF, netlist, GDS and views, the spare top's DEF, netlist and GDS, the metal
  revision's synthesized netlist and its DEF, netlist and GDS all equal the development build's byte for
  byte (GDS with stream dates set to zero).

Sign-off. In the development build (the files that the clean build reproduced), each configuration got a
``--record`` run of the checks that give the main figures, which wrote its rows of ``runs/signoff.csv``,
and then a whole ``signoff run --release``:

================ ============ ===================== ============ =========== ======== ======== =========
configuration    verdict      checks passed          setup, slow  hold        IR drop  DRC      added
================ ============ ===================== ============ =========== ======== ======== =========
rco_slice_spare  SIGNOFF PASS 30 (4 not applicable) +11.3 ps     +10.7 ps    0.78%    0        270
riez_rco_spare   SIGNOFF PASS 32 (2 not applicable) +29.6 ps     +11.7 ps    1.30%    0        594
riez_rco_metal   SIGNOFF FAIL 31, electrical failed  +28.4 ps     +11.7 ps    1.30%    0        0
================ ============ ===================== ============ =========== ======== ======== =========

Slack is sign-off's own, at 869.5 ps on the level's own parasitics with the slices timed by their views.
The slice's release run was made in the spare stage's build folder on files byte for byte equal to the
development build's, and its report was copied there for the tops' levels check.

The metal revision's release run was made on its first layout and failed electrical's port_buffers item
alone: 11 AHB inputs fed spare gates of the read decode with no buffer between. The cone script was
mended to read a port behind its buffers (run record "Metal-only change", section Ports behind their
buffers), and on the mended layout ``signoff run --only electrical,frozen,slack,equiv,rtl,routing``
passes all six (setup +28.2 ps, hold +11.7 ps, no cell added, removed, resized or moved, 309 nets
rerouted), and a second run of lvs and crossings passes both. The whole release run of the mended layout was not repeated in the session and stays open. A
clean checkout of 9da6463 rebuilds the mended layout byte for byte.

Equivalence. The equivalence checker proves the spare slice's netlist equal to the frozen RTL, the spare
top's and the launch revision's equal to the launch-patched RTL, and the metal revision's equal to the
metal copy of the RTL (EQUIVALENT, unguided). Each bad case fails: a spare inverter wired to a port buffer
in the spare netlists, and PARAMS.REVISION's read data bit put back on its old next state in the metal
netlist (NOT-EQUIVALENT).

Own scripts. In the development build, ``make REVISION=spare`` and ``REVISION=metal`` of each own
check:

====================================== ======================================= =======================================
check                                  spare                                   metal
====================================== ======================================= =======================================
flat timing, func, slow / fast         setup +5.1 / +210.0 ps, hold +26.5 /    setup +5.1 / +209.4 ps, hold +26.5 /
                                       +11.3 ps                                +11.3 ps
clock tree through the hierarchy, slow 525.7 ps, skew 79.3 ps                  525.8 ps, skew 79.4 ps (59,843 pins)
SLVT share, slice / top                1.7% / 8.2%                             1.7% / 8.2%
summed IR drop, VSS                    2.050% (at most 3.0%)                   2.050% (at most 3.0%)
scan shift                             PASS, 4 slice and 16 top chains         PASS, chain 15 at 109 flops
known outputs after reset              PASS on RTL and netlists                PASS on the metal RTL and netlists
floorplan check                        FAIL: chain balance 856 to 860          FAIL: chain balance 856 to 860
                                       (slice 54.2%, gaps 11.66 um pass)       (the spare slice, gaps pass)
====================================== ======================================= =======================================

The floorplan check's failure is the launch ECO's (chain 8 at 860) and stays open in ``signoff/pending``.

Hand-off. ``make handoff timing-reports handoff-sdc-compare`` with ``REVISION=spare`` and ``metal`` built
each revision's views from its release sign-off's parasitics, timed both levels in both modes at every
corner, and compared the hand-off constraints with the committed ones. Every port end lies within 5 ps of
the reference's shift and meets the 30 ps tolerance of the integration notes in both modes at every
corner:

======== ======= ============================ ============================
revision corner  core_clk, worst end          hclk, worst end
======== ======= ============================ ============================
spare    slow    89.5 ps (rec_valid setup)    74.4 ps (ahb_hwdata hold)
spare    typical 56.7 ps (lch_data hold)      48.2 ps (ahb_haddr hold)
spare    fast    36.7 ps (rec_data hold)      34.1 ps (ahb_haddr hold)
metal    slow    77.7 ps (lch_valid setup)    74.8 ps (ahb_hwdata hold)
metal    typical 56.6 ps (lch_data hold)      49.7 ps (ahb_hwdata hold)
metal    fast    36.7 ps (rec_data hold)      33.8 ps (ahb_hwdata hold)
======== ======= ============================ ============================

The metal revision's slow core_clk worst end moves from an input (89.5 ps) to the lch_valid output
setup (77.7 ps): the busy flags' new loads on the lch_valid registers' outputs.
