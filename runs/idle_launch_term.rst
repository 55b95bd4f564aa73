Idle flag without the launch FIFO term
======================================

sb_idle is the AND of the idle terms of the whole block (Riez-RCO specification, section Flush and
idle). Dropping one of them, launch_drained, passed every testbench run of release 1.0, and the design
review kept it as an open point, masked by reasoning but not proved: a record in a launch FIFO either
waits behind a record that a launch port holds, or reaches a free port before the slice's sts_empty
reaches the top. We set out to prove that the top with the term and the top without it (the planted
fault of the mutant trial, ``tests/cases/riez_rco_bad_idle.patch``) give the same sb_idle in every cycle
after reset. The result is a proof, under a promise of the slices that a second proof checks on the
emitter RTL. The equivalence checker gave no answer on the same pair, so the proof comes from the
property checker (``make check-idle-term``).

Set-up
------

At the top the slices are boxes. A free box can raise sts_empty in the same cycle as out_valid, and
then the term is needed, so we checked the launch side of the top in a wrapper
(``scripts/idle_proof_launch.sv``): the top's reset stages, the eight launch FIFOs, the wave arbiter, the
four launch ports and rco_idle, all as committed and wired as in riez_rco. The record side's idle terms
(accept, skid_empty, queue_drained, the flush state) are free inputs, which covers every value the record
side can give them. Each slice is replaced by its launch promise (``scripts/idle_proof_slice.sv``):

* It sends a record whenever it chooses and holds a launch credit, with the emitter's own credit count, so
  the launch FIFO cannot overflow.
* Its sts_empty is 0 in a cycle with out_valid high and in the cycle after.
* Its sts_empty is 0 while a wave is open, that is, after a record without out_last and until the wave's
  last record has been passed out.
* Otherwise sts_empty is free. It may rise while the slice still holds records.

core_rst_n is free too, but a reset lasts at least the 16 cycles of the Riez-RCO specification, section
Resets. The wrapper stretches any shorter pulse to that length.

The promise is checked on ``rco_slice_emitter`` with all its inputs free, and with sts_empty built as
rco_slice builds it, from a register of the emitter's idle flag ANDed with the other units' idle flags
(one free input). rco_slice passes out_valid and out_last straight from the emitter, so the promise then
holds for the slice. The emitter's own assertion is left out of that proof, since it assumes credits that
only the launch FIFO returns.

Runs
----

The first two attempts with the equivalence checker found differences in 11 s each. Both were faults of
our set-up, not of the design, and both were replayed in a simulation of the wrapper, where only the
flag without the term rose.

* The first promise only held sts_empty low in the cycle after out_valid. A slice could then send a record
  in its first cycle out of reset, with sts_empty still high from the reset, which the emitter cannot
  do, because a record it sends has been in its queue the cycle before. The promise now also covers the
  cycle of out_valid.
* The second trace pulsed core_rst_n low for one cycle. The staged reset then reset a slice, whose
  sts_empty rose, but not the launch FIFO that held the slice's last record. The specification rules
  such a pulse out, hence the reset stretcher.

After these two fixes neither tool found a difference, and the runs below decided the result.

=============================================== ============ ============== ===================================
Check                                           Prover       Time           Result
=============================================== ============ ============== ===================================
Idle flag equivalence, release 1.0 RTL          equivalence  14 min         no answer, budget of 20 min
                                                checker                     (relation search used up its share
                                                                            at 840 s)
Idle flags of two whole copies, release 1.0     PDR          20 min         no answer, frame 30 reached
Idle flags of one launch side, release 1.0      PDR          1 to 17 min    proved (``check-idle-term-miter``)
Slice launch promise on the emitter             PDR          2 s            proved (``check-idle-term-contract``)
Idle flag equivalence, launch revision          equivalence  19 s           differs at frame 59
                                                checker
Idle flags, launch revision                     PDR          4 s            differs, step 15
Idle flags, slice without the out_valid cycle   PDR          4 s            differs, step 13
Launch promise, emitter idle without its queue  PDR          1 s            broken, step 5
=============================================== ============ ============== ===================================

The equivalence checker compares the wrapper's reference with a synthesized netlist of the wrapper
without the term (1,657 cells, 332 registers), from a reset of 20 cycles (``make equiv-idle-term``). Its
search from reset found no difference, and its search for a relation between the registers that holds
in every reachable state found none, so it ended without an answer. Its own lines are in the Tool log
excerpts, section "Idle term, equivalence". The relation it needs is not between single registers: every
launch FIFO's one-hot fill count has to agree with its slots and with the slice's credits, and a FIFO
that holds a record has to be owned by a busy port or have a slice that is not empty. A second run with
the registers that no reset sets chosen freely after reset, as its report suggested, ended the same way
(relation search out of its share at 862 s).

The property checker found that invariant by property-directed reachability. On two whole copies of the
wrapper it reached frame 30 in 20 minutes without closing. With one copy of the launch side feeding both
idle flags, which is sound because nothing in the launch side reads sb_idle, it proved the equality. The
time ranged from 64 s to 1,000 s over four runs of the same property, as the prover's restarts depend on
time limits and the machine's load, so the target is kept out of CI.

Each proof fails on a bad input (``make check-idle-term-bad`` and ``make equiv-idle-term-bad``):

* On the launch revision (``make launch-src``) with the port mask at 0, slices 1 and 7 each pass out a
  one-record wave, no port may take it, both slices raise sts_empty, and two cycles later sb_idle without
  the term rises while the waves still wait in their FIFOs. The trace also starts a reset, which reaches
  the idle register only after the difference. The launch revision must keep the term.
* With the promise weakened back to the cycle after out_valid (``tests/cases/idle_proof_bad_slice.patch``)
  the equality fails as in the first attempt.
* With an emitter whose idle flag ignores its record queue (``tests/cases/rco_slice_bad_emitter_idle.patch``)
  the promise fails.

Result
------

====================================== ============================== ===================================
Question                               Before                         After
====================================== ============================== ===================================
launch_drained needed in release 1.0   masked by reasoning            not needed, proved under the
                                                                      slice's launch promise
Slice launch promise                   not stated                     proved on the emitter RTL
launch_drained needed with the port    not checked                    needed, a wave held by the mask
mask (launch revision)                                                leaves every other term idle
====================================== ============================== ===================================

The term stays in the RTL, which is frozen, and it is needed again by the launch revision.

What stays open
---------------

* The equivalence checker did not decide the pair, so ``make equiv-idle-term`` fails. Its 20 minute budget
  was not raised, and no hints beyond the synthesis stages were tried.
* The proof covers the launch side. The record side's terms are free inputs, so any value they take is
  covered, but the wrapper's wiring is checked against riez_rco by reading only.
* The link from the emitter's promise to the slice's sts_empty port rests on reading rco_slice, where
  out_valid and out_last come straight from the emitter and sts_empty is a register of an AND that
  includes the emitter's idle flag.
* The wrapper's launch mask is a free input that may change in any cycle, more than the configuration
  register allows. That only widens what the launch revision's check covers.
* The counterexample of the launch revision is not yet a run of that revision's testbench.
