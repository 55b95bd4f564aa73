Slice, whole sign-off on the frozen RTL
=======================================

The slices' assertions now start once their reset has been held for the specified 16 cycles (commit
dfbe583), so that the top's gate-level runs from a random start no longer stop on them. The slice's
synthesized netlist is byte for byte the one before, and the slice layout was rebuilt from a clean build
folder on this tree. The whole sign-off of the slice was run again with ``--record`` and eight jobs. It
took 14 minutes, and every check passed with the figures of "Slice, whole sign-off passes", so
``runs/signoff.csv`` did not change::

    PASS  placement    4 of 4 items passed, 19 s
    PASS  crossings    4 of 4 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  routing      5 of 5 items passed, 304 s
    PASS  bench        15 of 15 items passed, 500 s
    PASS  clocks       10 of 10 items passed, 572 s
    PASS  rtl          7 of 7 items passed, 635 s
    PASS  drc          3 of 3 items passed, 636 s
    PASS  ir           2 of 2 items passed, 743 s
    PASS  gatesim      24 of 24 items passed, 813 s
    PASS  mutants      2 of 2 items passed, 858 s
    SIGNOFF PASS rco_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +50.3 ps and hold slack +10.7 ps (worst over corners and modes), 22,014 synthesized
cells, 4,356.7 um2 of cells on a 19,214.8 um2 die, 163,335 um of wire and 41.1 mW on the sustained
workload.

Mutants: all 30 of the general draw were caught, and 18 of the 20 in control logic, against 85% and 70%.
The two that survived are listed here as weaknesses of the bench. No test was added for them, because
by the reasoning below neither changes what the ports show:

* ``rco_slice_scatter.sv`` line 308, the reset of ``write0_valid`` and ``write1_valid`` removed. The two
  then clear one edge later, from the reset stage ahead of them, so at most one SRAM write of a stale
  record falls into the second cycle of a reset. A reset lasts at least 16 cycles, and every row of a
  sorted buffer is written before it is read, so the write is never seen. A bench can show it only with
  a reset shorter than the specification allows, or by looking inside the slice.
* ``rco_slice_arrival.sv`` line 55, the enable of bank 1 of arrival buffer 1 held at 1. The bank then
  also takes the bank-0 record of each row (the write enable is shared), which its own record
  overwrites in the next cycle, since the intake fills bank 0 and then bank 1 of each row; a last bank-0
  record leaves a copy beyond the batch's count, which is never read. Idle cycles read the held address
  again. The change costs power only, which the bench does not judge.

Assertions in the RTL would not catch either: the mutants run on an elaborated netlist without them.

Notes that the run printed and that bound these figures: paths through the SRAMs, their power and the IR
drop rest on the SRAM's typical-only views and are estimates; the SRAM is a black box in the GDS and LVS
(taken as its LEF pins); 5 of 18,264 compare points of the rtl check rest on 20,000 random cycles rather
than a proof (``u_scan.partial`` bits of the prefix adder); the drc check reads a sample of the die's
windows; ASAP7 has one set of RC rules for the slow and the fast corner.
