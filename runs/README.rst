Runs
====

Each row is one run that decided something, with its record beside this file. Slack and hold are the
worst over the slow and fast corners: sign-off's where it was run (marked s), otherwise the flow's own
figures on extracted parasitics. Hold is the worst hold slack in any mode. Area is the standard-cell area
without fill and taps, and the overflow is that of global routing.

========================== ========= ============== ========== ======= =========== ========== ========= ==========
Run                        Level     Stage reached  WNS (ps)   TNS     Hold (ps)   Overflow   DRC       Area (um2)
========================== ========= ============== ========== ======= =========== ========== ========= ==========
`slice_clock_tree`_        rco_slice clock tree     +29.6      0       +12.0       n/a        n/a       4,282
`slice_route_abutted`_     rco_slice detailed route +37.9      0       +11.0       0          8         4,358
`slice_scan_enable`_ (1)   rco_slice finish         +37.2 s    0       -33.6 s     0          0         4,354
`slice_scan_enable`_ (2)   rco_slice finish         +50.3 s    0       +10.7 s     0          0         4,357
`slice_signoff`_           rco_slice sign-off       +50.3 s    0       +10.7 s     0          0 s       4,357
`slice_signoff_pass`_      rco_slice sign-off       +50.3 s    0       +10.7 s     0          0 s       4,357
`top_scan_chains`_ (1)     riez_rco  detailed place -519.9     -814.4  +10.0       n/a        n/a       8,947
`top_scan_chains`_ (2)     riez_rco  detailed place -189.8     -204.9  +4.8        n/a        n/a       8,845
`top_placed_timing`_       riez_rco  detailed place +84.6      0       +15.6       n/a        n/a       9,025
`top_clock_tree`_          riez_rco  clock tree     +8.4       0       +12.0       n/a        n/a       9,554
`top_route`_ (1)           riez_rco  global route   -306.3     n/a     +10.9       0          n/a       n/a
`top_route`_ (2)           riez_rco  finish         +53.9      0       +10.3       0          0         9,770
`top_equivalence`_         riez_rco  equivalence    n/a        n/a     n/a         n/a        n/a       n/a
`top_signoff`_ (1)         riez_rco  sign-off       +42.7 s    0       +11.5 s     0          0 s       9,768
`top_signoff`_ (2)         riez_rco  sign-off       +41.8 s    0       +11.6 s     0          0 s       9,770
`slice_signoff_freeze`_    rco_slice sign-off       +50.3 s    0       +10.7 s     0          0 s       4,357
`top_signoff_pass`_ (1)    riez_rco  finish         +69.4      0       +11.8       0          0         9,640
`top_signoff_pass`_ (2)    riez_rco  sign-off       +103.6 s   0       +4.6 s      0          0 s       9,518
`slice_mutant_survivors`_  rco_slice mutants        n/a        n/a     n/a         n/a        n/a       n/a
`top_gatesim_probe`_       riez_rco  gate sim       n/a        n/a     n/a         n/a        n/a       n/a
`lookahead_1150`_          both      look-ahead     +5.9       0       -11.9       n/a        n/a       n/a
`flat_port_reference`_     both      flat timing    +44.2      0       +11.3       n/a        n/a       n/a
`eco_round1`_ (1)          rco_slice ECO round 1    +11.3 s    0       +10.7 s     n/a        0 s       4,357
`eco_round1`_ (2)          riez_rco  ECO round 1    +51.5      0       +12.6       n/a        0         9,628
`freeze_signoff`_ (1)      rco_slice sign-off       +50.3 s    0       +10.7 s     0          0 s       4,357
`freeze_signoff`_ (2)      riez_rco  sign-off       +71.8 s    0       +11.7 s     0          0 s       9,628
`freeze_signoff`_ (3)      rco_slice ECO sign-off   +11.3 s    0       +10.7 s     0          0 s       4,357
`freeze_signoff`_ (4)      riez_rco  ECO sign-off   +51.9 s    0       +11.7 s     0          0 s       9,628
`release_1_0`_ (1)         rco_slice sign-off       +50.3 s    0       +10.7 s     0          0 s       4,357
`release_1_0`_ (2)         riez_rco  sign-off       +71.8 s    0       +11.7 s     0          0 s       9,628
`release_1_0`_ (3)         rco_slice ECO sign-off   +11.3 s    0       +10.7 s     0          0 s       4,357
`release_1_0`_ (4)         riez_rco  ECO sign-off   +51.9 s    0       +11.7 s     0          0 s       9,628
`own_simulations`_         both      own checks     n/a        n/a     n/a         n/a        n/a       n/a
`handoff_tolerance`_ (1)   riez_rco  hand-off check +111.5     0       +18.6       n/a        n/a       n/a
`handoff_tolerance`_ (2)   riez_rco  ECO hand-off   +92.8      0       +18.6       n/a        n/a       n/a
`idle_launch_term`_        riez_rco  idle proof     n/a        n/a     n/a         n/a        n/a       n/a
`launch_eco`_ (1)          riez_rco  launch ECO     +6.2       0       +12.6       n/a        n/a       n/a
`launch_eco`_ (2)          riez_rco  launch ECO     +17.3      0       +12.6       n/a        n/a       9,663
`launch_eco`_ (3)          riez_rco  sign-off part  +34.4 s    0       +11.7 s     n/a        n/a       9,663
`release_1_1`_ (1)         rco_slice ECO sign-off   +11.3 s    0       +10.7 s     0          0 s       4,357
`release_1_1`_ (2)         riez_rco  sign-off       +34.4 s    0       +11.7 s     0          0 s       9,663
`spare_stage`_ (1)         rco_slice spare stage    +5.1       0       +11.3       n/a        0         4,394
`spare_stage`_ (2)         riez_rco  spare stage    +17.3      0       +12.6       n/a        0         9,740
`spare_stage`_ (3)         rco_slice sign-off       +11.3 s    0       +10.7 s     n/a        0 s       4,394
`spare_stage`_ (4)         rco_slice release        +11.3 s    0       +10.7 s     n/a        0 s       4,394
`metal_function`_          riez_rco  function       n/a        n/a     n/a         n/a        n/a       n/a
`metal_eco`_ (1)           riez_rco  metal change   +10.7      0       +12.6       n/a        0         9,745
`release_1_2`_ (1)         riez_rco  spare release  +29.6 s    0       +11.7 s     0          0 s       9,745
`release_1_2`_ (2)         riez_rco  metal release  +28.4 s    0       +11.7 s     0          0 s       9,745
`release_1_2`_ (3)         riez_rco  metal, mended  +28.2 s    0       +11.7 s     n/a        n/a       9,745
`spare_stage`_ (5)         riez_rco  scan balance   +15.5      0       +12.6       n/a        0         9,745
`metal_eco`_ (2)           riez_rco  metal change   +11.6      0       +12.6       n/a        0         9,745
`release_1_2`_ (4)         rco_slice spare release  +11.3 s    0       +10.7 s     n/a        0 s       4,394
`release_1_2`_ (5)         riez_rco  spare release  +30.7 s    0       +11.7 s     n/a        0 s       9,745
`release_1_2`_ (6)         riez_rco  metal release  +29.0 s    0       +11.7 s     n/a        0 s       9,745
`mended_rtl`_ (1)          riez_rco  finish         +47.5      0       +12.1       17         0         n/a
`mended_rtl`_ (2)          riez_rco  launch ECO     -346.8     n/a     n/a         n/a        n/a       n/a
`mended_rtl`_ (3)          riez_rco  launch finish  +14.4      0       +9.7        19         0         n/a
`mended_rtl`_ (4)          riez_rco  launch finish  +9.1       0       +8.8        n/a        0         n/a
`mended_rtl`_ (5)          riez_rco  sign-off       +44.5 s    0       +11.6 s     0          0 s       9,663
`mended_rtl`_ (6)          riez_rco  finish         +8.7       0       +10.5       n/a        0         n/a
`mended_rtl`_ (7)          riez_rco  sign-off       +6.5 s     0       +9.9 s      n/a        0 s       9,619
`mended_rtl`_ (8)          riez_rco  launch signoff +21.9 s    0       +11.0 s     n/a        0 s       9,749
`mended_rtl`_ (9)          riez_rco  spare sign-off +21.8 s    0       +11.0 s     n/a        0 s       9,832
`mended_rtl`_ (10)         riez_rco  metal sign-off +22.2 s    0       +0.9 s      n/a        0 s       9,832
`mended_rtl`_ (11)         riez_rco  ECO slack      +0.7 s     0       +9.9 s      n/a        n/a       n/a
`mended_rtl`_ (12)         riez_rco  ECO sign-off   +0.7 s     0       +9.9 s      n/a        0 s       9,619
`mended_rtl`_ (13)         riez_rco  metal change   +23.1      0       +3.3        n/a        0         n/a
`mended_rtl`_ (14)         riez_rco  metal sign-off +22.0 s    0       +2.7 s      n/a        0 s       9,832
========================== ========= ============== ========== ======= =========== ========== ========= ==========

.. _slice_clock_tree: slice_clock_tree.rst
.. _slice_route_abutted: slice_route_abutted.rst
.. _slice_scan_enable: slice_scan_enable.rst
.. _slice_signoff: slice_signoff.rst
.. _slice_signoff_pass: slice_signoff_pass.rst
.. _top_scan_chains: top_scan_chains.rst
.. _top_placed_timing: top_placed_timing.rst
.. _top_clock_tree: top_clock_tree.rst
.. _top_route: top_route.rst
.. _top_equivalence: top_equivalence.rst
.. _top_signoff: top_signoff.rst
.. _slice_signoff_freeze: slice_signoff_freeze.rst
.. _top_signoff_pass: top_signoff_pass.rst
.. _slice_mutant_survivors: slice_mutant_survivors.rst
.. _top_gatesim_probe: top_gatesim_probe.rst
.. _lookahead_1150: lookahead_1150.rst
.. _flat_port_reference: flat_port_reference.rst
.. _eco_round1: eco_round1.rst
.. _freeze_signoff: freeze_signoff.rst
.. _release_1_0: release_1_0.rst
.. _own_simulations: own_simulations.rst
.. _handoff_tolerance: handoff_tolerance.rst
.. _idle_launch_term: idle_launch_term.rst
.. _launch_eco: launch_eco.rst
.. _release_1_1: release_1_1.rst
.. _spare_stage: spare_stage.rst
.. _metal_function: metal_function.rst
.. _metal_eco: metal_eco.rst
.. _release_1_2: release_1_2.rst
.. _mended_rtl: mended_rtl.rst
