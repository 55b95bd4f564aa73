==========================
Metal revision, function
==========================

The metal revision adds STATUS.LAUNCH_BUSY and PARAMS.REVISION to the launch revision (specification,
section "Metal revision"). This record covers its RTL, testbench and planted faults, which sign-off's
function checks judge on the metal copy (``make metal-src``), and a first synthesis of that copy. The
layout of the metal-only change is not part of it.

Function checks
===============

``signoff run signoff/riez_rco_metal.toml -j 4 --only lock,design,bench,coverage,mutants,faults``, the
set that ``make ci-bench-metal`` runs, on commit a9ada9b::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  faults       21 of 21 items passed, 656 s
    SIGNOFF PARTIAL riez_rco_metal (not signed off): 6 passed; not run: gatesim, size, equiv, ...

Coverage of the metal copy is 956 of 956 lines and 321 of 321 branches, and the mutant sample caught 30
of 30 and 20 of 20 in control logic. The launch revision's figures hold, since every STATUS read of the
new checks draws no random number and the new runs follow their base runs:

==================================== ================ ==============
figure                               launch revision  metal revision
==================================== ================ ==============
bench_spread_rate_x1000              4000             4000
bench_single_rate_x1000              1000             1000
bench_masked_port_rate_x1000         3000             3000
bench_stalled_port_launched_x1000    2967             2967
bench_stalled_port_settled_x1000     58               58
bench_stalled_port_masked_x1000      0                0
bench_arrival_latency_cycles         6                6
==================================== ================ ==============

The spread run read each port's flag as 0 between 388 and 893 times and as 1 between 307 and 812 times
in 1,200 reads, and judged all 4,800 port readings against the latency window.

Beyond sign-off's runs at 909 ps, the three busy runs passed alone at seeds 1 to 11, and after their
base runs and with the stall run at 869.5 ps at seeds 1 to 3. At 869.5 ps in four states, with the
simulator of the own checks, the runs test=handover then busy_spread, test=drop then busy_mask,
test=reset_counter then busy_held and test=ahb then masked_port passed, and ``make
check-reset-known-rtl`` with RESET_FILES naming the metal copy gave ``RESET KNOWN PASS``, so the flag
needs no reset term.

Planted faults
==============

The ten faults of the launch revision get metal copies, since their patches name the launch copy, and
one of them (a LAUNCH_MASK read that misses a same-cycle write) no longer applies as it was, because the
metal patch changes its context. Eleven new faults cover the busy flag, each synchronizer stage, the
STATUS read mux and the revision field. Each failed the run that the configuration names:

================================================ ==================================== ===================================================
fault                                            run                                  first error
================================================ ==================================== ===================================================
flag from ownership alone                        test=reset_counter, then=busy_held   port 0 masked with 2 records waiting reads 0
flag without lch_valid                           test=reset_counter, then=busy_held   port 0 reads 0 after 1 of 2 transfers
flag from gates, not a flop                      test=reset_counter, then=busy_held   port 1 reads 0 before its last transfer could show
first stage bypassed                             test=drop, then=busy_mask            LAUNCH_BUSY[1] reads 1 before the port's grant could show
STATUS from the first stage                      test=drop, then=busy_mask            the same
first stage stuck at 1                           test=drop, then=busy_mask            LAUNCH_BUSY[1] reads 1 while the port was idle
second stage stuck at 0                          test=reset_counter, then=busy_held   port 0 masked with 2 records waiting reads 0
STATUS bits 4 and 5 swapped                      test=reset_counter, then=busy_held   port 0 masked with 2 records waiting reads 0
STATUS bit 7 stuck at 0                          test=reset_counter, then=busy_held   port 3 masked with 3 records waiting reads 0
REVISION reads 0, reads 2                        test=ahb, then=masked_port           PARAMS.REVISION reads 0 (2), expected 1
================================================ ==================================== ===================================================

The faults that shorten the path by one stage are caught only by the lower bound of the window, so
they depend on where the reads fall against the hclk phase. In a first round with the runs alone,
busy_spread, busy_mask and busy_held each caught all nine faults of the flag, its synchronizers and the
read mux.

Synthesis
=========

``make metal-synth METAL_SLICE_VIEWS=/var/cache/rel12/eco/rco_slice/round1/views`` synthesized the metal
copy against the views of ECO round 1's slice, because the spare slice's views did not exist yet. Its
pins are those of the spare slice, whose LEF must equal round 1's, but its timing views may differ, so
the netlist has to be made again on the spare views before it serves as the revision's reference.

========================== ======================= =========================
synthesis at 869.5 ps      launch copy             metal copy
========================== ======================= =========================
cells                      39,006                  39,127
registers                  12,948                  12,960
worst slack (estimate)     -74.3 ps                -47.2 ps
========================== ======================= =========================

The register lists differ by exactly the twelve new flops, four ``g_launch[p].u_port.launch_busy$_DFF_P_``
(core_clk) and eight ``u_ahb_slave.g_launch_busy[p].u_launch_busy_sync.meta$_DFF_P_`` and ``.q$_DFF_P_``
(hclk). Each flag's D cone is 13 gates (an OR5, an OR4 and an OR3 with inverters) that read only the
port's eight owner flops and its lch_valid and skid_valid flops.

Sign-off's gate-level simulation was run on this netlist with a copy of the configuration whose slice
entries named round 1's views and report (``--only gatesim``, not committed). Every run passed on the
synthesized netlist from three random starts and from all ones, the busy runs among them, so the flags
need no reset term at gate level either. The check itself failed, as it must, on the missing final
DEF::

    ERROR gatesim      12 of 13 items passed, 319 s
            error final/build: files.def: there is no file build/metal/riez_rco/eco/final/riez_rco.def

Not checked here: the final netlist's simulation, equivalence, crossings, timing and everything of the
layout, which need the metal ECO's database.
