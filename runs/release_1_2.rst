Release 1.2
===========

Release 1.2 adds the spare revision (the next stepping's tapeout database, with spare cells) and the
metal revision (its first metal-only change, LAUNCH_BUSY and REVISION) at 1.15 GHz. The design files,
scripts and configurations are those of commit 9b60037.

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
* release 1.0's table could not be compared in full, since that build made only what the new revisions
  need: the 8 files of release 1.0 that it built (the ECO round's slice and the launch top's start)
  compared equal, and the base's final files and the ECO round's top were not built;
* the spare slice's DEF, netlist, GDS and views, the spare top's DEF, netlist and GDS, the metal
  revision's synthesized netlist and its DEF, netlist and GDS all equal the development build's byte for
  byte (GDS with stream dates set to zero).

Sign-off. In the development build (the files that the clean build reproduced), each configuration got a
``--record`` run of the checks that give the main figures, which wrote its rows of ``runs/signoff.csv``,
and then a whole ``signoff run --release``:

SIGNOFF_TABLE

Equivalence. The equivalence checker proves the spare slice's netlist equal to the frozen RTL, the spare
top's and the launch revision's equal to the launch-patched RTL, and the metal revision's equal to the
metal copy of the RTL (EQUIVALENT, unguided). Each bad case fails: a spare inverter wired to a port buffer
in the spare netlists, and PARAMS.REVISION's read data bit put back on its old next state in the metal
netlist (NOT-EQUIVALENT).

Own scripts. OWN_CHECKS_TEXT

Hand-off. HANDOFF_TEXT
