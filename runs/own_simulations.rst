Own checks, scan shift and bucket runs in the simulator
=======================================================

The scan shift and the bucket runs called Verilator directly, while the other simulation among the own
checks (known control outputs after reset) already ran in the team's simulator. Both now build through
``sim_build`` in the tool notes, which takes Verilator's options, so the rules in ``signoff.mk`` keep
their options, files and run arguments. Sign-off's own testbench stays in Verilator, because the sign-off
command runs it.

Runs
----

Every run used 4 threads, on the final netlists of release 1.0 for the scan shift
(base and ECO round 1). Times are wall clock for the whole make target, including the chain trace.

========================================= ================ ================ =====================
Target                                    Verilator        Simulator        Result in both
========================================= ================ ================ =====================
``check-buckets``                         5 min 5 s        1 min 28 s (1)   24 runs pass
``check-scan-shift-rco_slice``, base      72 s             13 s             4 chains pass
``check-scan-shift-riez_rco``, base       397 s            44 s             16 chains pass
``check-scan-shift-rco_slice``, ECO       72 s             15 s             4 chains pass
``check-scan-shift-riez_rco``, ECO        411 s            43 s             16 chains pass
========================================= ================ ================ =====================

(1) 1 min 38 s in a first run.

Most of Verilator's time went into building the bench (355 s of the top's 397 s). The scan shift logs
of both simulators are the same line for line, chain lengths and bits checked included.
``check-scan-shift-bad`` and ``check-buckets-bad`` still fail, with 33 mismatches on chain 2 and with the
scatter at 445 rows and 457 sorted cycles against bounds of 384 and 399.

Bucket figures
--------------

The simulator draws its own ``$urandom`` sequence from a seed, so the same seed gives other random
traffic than in Verilator. The figures that the target prints and every accepted rate are the same, and
the other figures of the random runs move. A second run in the simulator gave the same figures as the
first.

=============================================== ========= ==========
Figure                                          Verilator Simulator
=============================================== ========= ==========
scatter rows, 32 buckets (bound 384)            381       381
scatter sorted, 32 buckets (bound 399)          397       397
scatter rows, 128 buckets                       477       477
scatter sorted, 128 buckets                     493       493
stalled port launched per 1,000 cycles, 32      2,984     2,422
stalled port after settling, 32                 25        0
stalled port launched per 1,000 cycles, 128     2,416     2,987
stalled port after settling, 128                0         46
single slice launched per 1,000 cycles, 128     1,000     998
workload records, 32 buckets                    34,276    34,396
=============================================== ========= ==========

The single-slice launch count at 128 buckets is taken over a fixed window of 4,096 cycles, and 998 is a
few records short of 4,096 there, because other random waves straddle the window's ends. Its accepted
rate is 1,000 in both.

Other checks
------------

The four-state reset check, which was already in the simulator, passed on the RTL (1 s) and on the base's
final top netlist (4 s). ``make ci`` was not run whole, nor ``make own-checks-bad`` beyond the two bad
cases above. The times depend on the load that other jobs put on the machine, which was high during the
Verilator runs.
