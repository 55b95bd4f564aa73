Three RTL mends, laid out on every revision
===========================================

Three faults of the RTL were mended, and every top-level revision was laid out again from the mended
sources: the base top by the flow, ECO round 1 on it, the launch top by the flow from its patched copy,
the spare stage on that, and the metal change on the spare top. The slices' RTL did not change, and the
base, ECO and spare slices rebuilt byte for byte. Figures are from the development build of the commits
named in each section.

The mends
---------

* Ingress order (``rtl/rco_ingress_order.sv``). The next order compared ``2'(q - f) < 2'(p - f)`` with
  ``int`` operands, and a size cast keeps the operand's signedness, so offsets 2 and 3 from the new first
  port sorted ahead of 0 and 1. After a grant the order therefore started at the port before the one
  served last, and with two or three ports offering to one slice the lowest-numbered winner kept every
  grant. The offsets are now compared as unsigned values modulo PORTS. The only other size cast in a
  comparison, the launch arbiter's slice order, takes an unsigned ``rotation_next`` and was right.
* ahb_hreadyout in AHB reset (``rtl/rco_ahb_slave.sv``). The output came from a synchronously reset flop,
  so it stayed 0 at the first hclk edge that sampled ahb_hresetn low during a counter read. It is now that
  flop ORed with the inverted reset. Both modes' constraints bound the new path from the ahb_hresetn pin
  to the ahb_hreadyout pin; a first bound of the period plus 250 ps left the gate 76 ps, since the input
  delay counts from the reference register's clock arrival (about 175 ps at the slow corner), and gave
  13.1 ps of slack at the base's finish stage. The bound is now the period plus 400 ps.
* Launch wave start (``eco/launch/rtl.patch``). The arbiter gave a port its next wave when the previous
  wave's last record left the launch FIFO, so with lch_ready low the next wave's first record entered the
  port's skid behind a last record that still waited at the pins, and a mask that arrived then left the
  port with two waves. A wave now starts when its first record enters the output stage, only while the
  mask enables the port and no last record waits at its pins (``last_waiting``, which takes lch_ready),
  and a port whose bit clears before its wave has started gives the wave up (``started``).

The testbench runs that fail before each mend and pass after it are those of the commits "Testbench:
pairs and triples of record ports into one slice", "Testbench: ahb_hreadyout at 1 at every hclk edge that
samples ahb_hresetn low" and "Launch bench: a port whose cleared bit reached the core carries nothing
after the last record of the wave it held".

The launch revision as an ECO, and as a layout
----------------------------------------------

The launch revision was a functional ECO of the 1.15 GHz top (``eco/launch/launch.tcl``). On the mended
patch it failed: the changed cones took 2,117 instances (1,477 added, 535 removed, 105 threshold swaps),
3.77% of the top's 56,082 against the 1% that the ECO and the launch configuration's goal allow, and in
that placement lch_ready reached the launch FIFOs' clock-gate enables too late::

  slow setup clockgate$_1375/ENA -346.8      (g_slice[1].u_launch_fifo.read_slot)
  slow setup clockgate$_1414/ENA -285.0      (g_slice[7].u_launch_fifo.fill)
  slow setup clockgate$_794/ENA  -98.5       (g_launch[0].u_port.lch_data)

A layout of the patched copy by the base's flow, at 869.5 ps with the ECO's 27.3 ps of setup uncertainty
and the slice of ECO round 1, met timing: +13.3 ps at global route and +14.4 ps at the finish stage. The
launch revision is now that layout (``make launch-layout``). Its configuration keeps no [frozen] table
and no change goal, since it is no longer a change of the 1.15 GHz top. The ECO script and its [frozen]
table generator stay in the tree for commit 08709c0, and neither ``make signoff`` nor CI runs them.

Layouts
-------

The flow's own timing at 869.5 ps (909 ps for the base), on extracted parasitics, commit 9b743d0:

=============================== ============ ============ ============ ============ ========================
layout                          setup, slow  hold, slow   setup, fast  hold, fast   changes
=============================== ============ ============ ============ ============ ========================
base top, 909 ps                +47.5 ps     +28.3 ps     +214.9 ps    +12.1 ps     new layout
ECO round 1 top                 +21.9 ps     +28.3 ps     +195.2 ps    +12.1 ps     none
launch top                      +14.4 ps     +22.8 ps     +200.4 ps    +9.7 ps      new layout
spare top                       +14.4 ps     +22.8 ps     +200.4 ps    +9.7 ps      594 spare cells added
metal top                       +14.2 ps     +22.8 ps     +200.2 ps    +9.5 ps      76 spares, 12 spare flops,
                                                                                    7 spare hold buffers
=============================== ============ ============ ============ ============ ========================

The launch top's scan stitching left its own registers at 856 or 857 on every core_clk chain, so the
spare stage moved none. The spare stage's largest distances to a spare are 95.4 to 98.6 um at the top.

The metal change
----------------

The cone check failed first on ``u_ahb_slave.ahb_hrdata[6]``: for read_select at 5 to 7, which no read
uses and the RTL leaves undefined, the start's synthesis and the metal copy's fill the read differently.
``eco/metal/cones.txt`` now states that read_select stays within 0 to 4 (an ``assume`` line), and the
checks skip the random patterns that break it (41,157 of 65,536 hold). The second-seed check then failed
on ``lch_data`` for the same kind of reason, since it held every register of the patched layout to the
synthesized netlist; it now holds the changed cones to the synthesized netlist and every other register
and output port to the start.

Sign-off's fast corner then found the scan link from the port 2 busy flag (``spare_g29_flopx2_0``) to
``g_launch[2].u_port.skid_data[56]`` 7.4 ps short of hold in both modes, where the change's own timing
gave +0.6 ps. Each new register's scan output now reaches the next register of its chain through the
nearest free spare hold buffer (seven links, 1.1 to 15.6 um from it), and the change's own fast hold is
+9.5 ps. The frozen table was written again by ``make metal-frozen-table``.

Flat timing
-----------

Flat timing on the launch layout first gave -8.2 ps of hold at the fast corner, from
``g_slice[3].u_queue.in_data[58]`` to ``g_launch[3].u_port.skid_data[16]/SI``, a path with +48.6 ps in the
top's own timing. The router's session had linked the two levels with ``-hier`` and left 752 drivers
without parasitics and 679 partly without, among them top nets whose names the slice's netlist also uses
(``rebuffer12938``'s output had no wire). Flat timing and the clock tree through the hierarchy now run in
the timer alone, which links the hierarchy as it is: 192 drivers stay without parasitics, all of them
unused SRAM outputs with no load, and the same run gives +7.2 ps. Flat timing now fails on any driver
with a load and no parasitics. The flat figures of the releases before this change came from the
``-hier`` session.

Equivalence
-----------

``make launch-equiv`` (guided by the launch layout's synthesis stages), ``spare-equiv-top`` and
``metal-equiv`` found each netlist EQUIVALENT to its RTL.

Launch layout, second build
---------------------------

The hand-off's arrival tolerance table holds the launch revision and the two built on it to 30 ps at
hclk, which the launch ECO had reached by repairing the AHB inputs' hold as if they arrived 20 ps early.
On the first launch layout those inputs, taken 20 ps early, missed hold by up to 7.4 ps at the fast
corner (``u_ahb_slave.write_index[2]``) and ``ahb_hreadyout`` by 4.3 ps. The flow's repair stages take
``FLOW_AHB_HOLD_EARLY_PS`` for that, and the launch layout sets 20 (commit 629bb25). The second launch
top finished at +9.1 ps of setup and +8.8 ps of hold at the fast corner in the flow's timing, the spare top
the same, and the metal change then used 80 spare cells, 12 spare flops and 8 spare hold buffers (+8.8 ps,
+5.7 ps). ``launch-equiv`` (15 s), ``spare-equiv-top`` (39 s) and ``metal-equiv`` (63 s) found the
second build's netlists EQUIVALENT.

Sign-off
--------

Whole runs with ``--record``, on the development build; two tops and a slice ran side by side, which took
each top about two hours:

================ ======================================= ============ ============ =========================
configuration    verdict                                 setup, slow  hold         note
================ ======================================= ============ ============ =========================
rco_slice_spare  SIGNOFF PASS, 29 passed                 +11.3 ps     +10.7 ps     record written
rco_slice_eco    SIGNOFF PASS, 29 passed                 +11.3 ps     +10.7 ps     record written
rco_slice        SIGNOFF PASS, 29 passed                 +50.3 ps     +10.7 ps     record written
riez_rco         SIGNOFF FAIL, 29 passed, levels failed  +44.5 ps     +11.6 ps     the slice's run had not
                                                                                   ended
riez_rco_launch  SIGNOFF FAIL, 26 passed, sdc, power,    +10.6 ps     +10.7 ps     power, ir and levels ran
                 ir and levels failed                                              before the slice's run had
                                                                                   ended
================ ======================================= ============ ============ =========================

riez_rco's levels check failed because no run of the slice had judged its GDS when the top reached the
check; a first run of the slice had been stopped to keep the machine within its memory, where the metal
top's first run had already been stopped by the kernel. riez_rco_eco, riez_rco_spare and riez_rco_metal
were not run whole; sign-off's slack check alone passes on the ECO top (+20.8 ps, +11.6 ps) and passed on
the first launch, spare and metal layouts (+28.6 ps of setup each, hold +4.2, +4.6 and +5.2 ps). The
second launch layout's hold repair of the hclk inputs cost its setup 18 ps at sign-off (+10.6 ps).

riez_rco_launch's power, ir and levels checks, run again alone once the ECO slice's run had passed,
pass (top with slices 366.3 mW, IR drop at the top 1.30%, both estimates). It fails the sdc check at the
fast corner, for inputs and outputs in both modes::

  fail input_delay/func: lch_ready[0], lch_ready[1], lch_ready[2] and 261 more: [0.003836, 0.3516] ns
    against the mean clock arrival at FF (min at most 0, max at least 0.3478)

Its reference register, ``g_port[2].u_skid.entry_record[1][50]``, arrives at 368.78 ps at the fast
corner. The mean of the port registers, which the port reference then took, is 368.4 ps over 1,406
registers, and the register is the nearest to it; the mean that the check reads is that of all the
top's 12,851 core_clk registers, 364.94 ps. In the base top the reference lay 0.13 ps from that mean.

Own scripts on the first new layouts
------------------------------------

On the layouts before the port reference changed, with flat timing and the clock tree through the hierarchy in the timer alone:

================================= ============================= ============================= =============
check                             base                          launch / spare                metal
================================= ============================= ============================= =============
flat timing, setup / hold         +43.8 / +11.3 ps              +5.1 / +8.8 ps                +5.1 / +5.9 ps
clock tree core_clk, slow         535.4 ps, skew 76.0 ps        545.3 ps, skew 85.5 ps        545.4, 85.6 ps
clock tree hclk, slow             151.7 ps, skew 2.7 ps         128.4 ps, skew 5.1 ps         130.3, 7.0 ps
SLVT share, top                   9.5%                          12.4%                         12.4%
scan shift                        pass, 16 chains               pass, 16 chains               pass
known outputs after reset         pass                          pass                          pass
floorplan check                   pass                          pass                          pass
================================= ============================= ============================= =============

The ECO revision's flat timing gives +5.1 ps of setup and +11.3 ps of hold. The IR drop sum reads every
level's sign-off report. On the base revision it gives 1.31% (VDD), but riez_rco's run counted no slice
power (25.8 mW, macro power 0), since the slice's run had not ended, so the top's 0.59% and the sum leave
the slices' currents out and do not stand; it ran on no other revision. The hand-off of the launch revision was built, and its
comparison with the committed constraints failed at every corner (3,398 of 3,657 ends off the reference's
shift by 19.6 ps), since the arrival table ``constraints/clock_arrival.tsv`` holds the earlier layouts'
means; the other revisions' hand-offs were not built.

Port reference
--------------

The top's port budgets now count from the register nearest the mean arrival of all the top's registers
of each clock, as sign-off's helper chooses it (commits 7a5abca, e038adc and 234f24b). Flat timing, which
also loads the slices' netlists, takes the same mean over the top's registers alone (names without an
instance path) and chooses by the helper's rule. Every top was laid out again by make from the files of
commit 234f24b; the slices' final files are byte for byte those of the sections above (their checksums
before and after agree), so the slices' sign-off runs above stand.

The flow's own timing, on extracted parasitics:

=============================== ============ ============ ============ ============ ========================
layout                          setup, slow  hold, slow   setup, fast  hold, fast   changes
=============================== ============ ============ ============ ============ ========================
base top, 909 ps                +8.7 ps      +26.3 ps     +223.8 ps    +10.5 ps     new layout, 55,662 cells
ECO round 1 top                 +5.0 ps      +26.3 ps     +204.1 ps    +10.5 ps     13 resized, 6 Vt swaps
launch top                      +23.1 ps     +18.9 ps     +201.7 ps    +9.5 ps      new layout, 56,354 cells
spare top                       +23.1 ps     +18.9 ps     +201.7 ps    +9.5 ps      594 spare cells added
metal top                       +23.2 ps     +19.0 ps     +201.6 ps    +1.6 ps      76 spares, 12 spare flops,
                                                                                    7 spare hold buffers
=============================== ============ ============ ============ ============ ========================

The base top's worst path in the flow's timing runs from ``rec_data[246]`` through five hold buffers to
``g_port[3].u_skid.head_target[6]``; the earlier base layout had +47.5 ps. ECO round 1 found six ends
at 869.5 ps up to 15.0 ps short and changed 19 cells (0.03%). The metal top's worst fast hold runs from
``u_launch_arbiter.owner[6]`` through two spare gates to the busy flag ``spare_g29_flop_1``, whose leaf
is clocked later. ``make launch-equiv``, ``spare-equiv-slice``, ``spare-equiv-top``, ``metal-equiv``
and ``equiv-eco`` of the top found every netlist EQUIVALENT, and ``make metal-frozen-table`` wrote the
metal change's [frozen] table again (it now joins ``spare_g18_flopx2_0`` in place of
``spare_g18_flop_1``).

Sign-off, whole runs with ``--record`` on the development build, one top at a time (two at once, or
one beside CI, were stopped by the kernel for memory):

================ ======================================= ============ ============ =========================
configuration    verdict                                 setup, slow  hold         power (e), IR drop at top
================ ======================================= ============ ============ =========================
riez_rco         SIGNOFF PASS, 30 passed                 +6.5 ps      +9.9 ps      354.7 mW, 1.26%
riez_rco_launch  SIGNOFF PASS, 30 passed                 +21.9 ps     +11.0 ps     366.4 mW, 1.30%
riez_rco_metal   SIGNOFF FAIL, 30 passed, equiv failed   +22.2 ps     +0.9 ps      366.4 mW, 1.30%
riez_rco_spare   SIGNOFF PASS, 31 passed                 +21.8 ps     +11.0 ps     366.4 mW, 1.30%
riez_rco_eco     not ended; 27 checks run, all passed    +0.7 ps      +9.9 ps      not written
================ ======================================= ============ ============ =========================

riez_rco_launch's sdc check passes with the new reference, and its pending row went. riez_rco_metal's
equiv check fails on four bits of the AHB read data register::

  fail registers: 4 of 12964 registers' next states differ from the synthesised netlist:
    u_ahb_slave.ahb_hrdata[10], u_ahb_slave.ahb_hrdata[6], u_ahb_slave.ahb_hrdata[8], u_ahb_slave.ahb_hrdata[9]

These are the states where read_select holds 5 to 7, which ``eco/metal/cones.txt`` assumes away (section
"The metal change" above): the metal change keeps the spare start's logic there, and the synthesis of
the metal RTL, which sign-off compares register by register from free states, fills that undefined read
otherwise. Sign-off's rtl check, against the RTL, passes, and so does the sequential proof from reset.
It is listed in ``signoff/pending``; mending needs a synthesis of the metal RTL that keeps the start's
fill, or a read defined for every index in the RTL of a later layout. The metal top's hold slack, +0.9
ps, is the busy flag's path above.

Own scripts
~~~~~~~~~~~

================================= ======================= ======================= =======================
check                             base                    launch / spare          metal
================================= ======================= ======================= =======================
flat timing, setup / hold         +5.4 / +10.5 ps         +5.1 / +9.5 ps          +5.1 / +1.6 ps
clock tree core_clk, slow         534.9 ps, skew 74.5 ps  545.6 ps, skew 87.1 ps  545.6 ps, skew 87.2 ps
clock tree hclk, slow             152.1 ps, skew 2.2 ps   127.8 ps, skew 4.7 ps   130.1 ps, skew 6.9 ps
SLVT share, top                   8.8%                    12.3% / 12.2%           12.2%
summed IR drop, VDD / VSS         1.97% / 1.98%           2.05% / 2.05%           2.05% / 2.05%
scan shift                        pass, 16 chains         pass, 16 chains         pass, 16 chains
known outputs after reset         pass                    pass                    pass
floorplan check                   pass                    pass                    pass
================================= ======================= ======================= =======================

The ECO revision's flat timing gives +1.7 ps of setup and +10.5 ps of hold; its clock tree is the
base's. The floorplan check first failed the base top's chain 13 after one flop, since timing repair had
put a clock inverter (``CKINVDCx16``) into its link and the check followed buffers and plain inverters
only; the scan shift simulation of the same netlist passed. It now follows clock inverters too (commit
1e1e357).

Hand-off
~~~~~~~~

``make clock-arrivals`` measured the base, launch, spare and metal revisions' columns of
``constraints/clock_arrival.tsv`` on their recording runs, and ``make handoff timing-reports
handoff-sdc-compare`` then passed on each at every corner in both modes. The comparison first missed only the three ends of the one port-to-port path, ahb_hresetn to
ahb_hreadyout, where the input's and the output's shifts cancel and, under its bound that ignores clock
latency, the committed constraints count the reference register's late arrival into the input and not
the output (committed 256.2 ps, hand-off 331.1 ps at the launch top's fast corner). The check now holds
such ends to that shift (commit 813a222).

=========== ============= ============= ============= ============= ============= =============
revision    core_clk slow typical       fast          hclk slow     typical       fast
=========== ============= ============= ============= ============= ============= =============
base        46.6 ps       65.0 ps       40.0 ps       42.9 ps       28.8 ps       19.6 ps
launch      62.0 ps       64.7 ps       43.0 ps       80.2 ps       53.8 ps       38.2 ps
spare       62.0 ps       64.7 ps       43.0 ps       80.5 ps       54.0 ps       38.2 ps
metal       62.1 ps       64.8 ps       43.0 ps       88.0 ps       54.9 ps       38.9 ps
=========== ============= ============= ============= ============= ============= =============

The figures are each revision's worst port end with the hand-off constraints, which sets its tolerance
in ``constraints/arrival_tolerance.tsv``. The base's flow repairs the hclk inputs' hold for no early
arrival, so its typical and fast hclk tolerances are 28 and 19 ps. The ECO revision's entries of both tables were not measured again.

ECO top and metal change
------------------------

The ECO top's whole sign-off ran again, alone, on the design files of the section above, and the metal
change was mended so that sign-off's equivalence check passes (commit 2cb1c27). The hand-off views of
the 1.15 GHz revisions are now written with core_clk's 27.3 ps setup uncertainty (commit 6bdf959), and
every 1.15 GHz revision's hand-off was built again with them.

The ECO top
~~~~~~~~~~~

riez_rco_eco gives SIGNOFF PASS with 30 checks (``--record``): setup +0.7 ps, hold +9.9 ps, 365.9 mW (e)
and 1.30% of IR drop at the top, and 19 of the top's cells changed (0.034%); drc passed on the 468 of the
die's 2,336 windows that the deck ran on. ``make check-ir`` sums 2.05% with rco_slice_eco (VDD 2.045%,
VSS 2.049%). ``make clock-arrivals`` measured the revision's column of the arrival table, which equals
the base's, since the round changed no clock net. ``make handoff timing-reports handoff-sdc-compare``
passed at every corner in both modes; the worst port ends set the revision's tolerance rows (table
below). The hand-off timing reports, with the 27.3 ps uncertainty, give sign-off's worst slacks
(``build/handoff/eco/timing_summary.txt``)::

  RESULT rco_slice func slow setup 11.3 tns 0.0 in 31.2 out 137.7 hold 25.1 tns 0.0 in 50.0 out 111.3
  RESULT riez_rco func slow setup 0.7 tns 0.0 in 0.7 out 136.1 hold 24.9 tns 0.0 in 31.9 out 69.0
  RESULT riez_rco func fast setup 199.9 tns 0.0 in 199.9 out 253.3 hold 9.9 tns 0.0 in 13.6 out 32.1

The metal change's undefined read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A SAT query on each synthesized netlist gave the next state of the four failing bits with read_select at
5 to 7 in the cycle that loads a counter snapshot (read_wait, the synchronized configured flag,
snapshot_request and the synchronized acknowledge all at 1), on six random snapshots. The synthesis of
the metal RTL loads 0 into bits 6, 8, 9 and 10. The launch synthesis, whose logic the spare start carries,
loads other functions of the snapshot bits there (bit 6 reads 1 on every pattern at index 5). The query
was run from a scratch script and is not part of the tree; the cone check and sign-off's proof below
stand for its result.

``eco/metal/cones.txt`` now clears those four bits in that case with one shared term of the counter load
and the index, every other bit keeping the start's fill, and its assume line went, so the cone check
compares every random pattern. ``make metal-eco`` then took 71 s: 88 spare cells (81 gates and 7 hold
buffers) and 12 spare flops, 214 nets routed again, the router's check 0 violations, and the change's own
timing +23.1 ps of setup and +3.3 ps of hold at the fast corner. ``make metal-frozen-table`` wrote the
same [frozen] table. ``make metal-equiv`` found the final netlist EQUIVALENT to the metal RTL, and
``metal-equiv-bad`` failed as it must. Sign-off's equiv check alone (``--only equiv``) passed, failing
only on the pending row, which went.

The metal top's first whole run, started beside the ECO top's drc, was stopped by the kernel for memory
(a 13 GB process of the run). Run again alone, riez_rco_metal gives SIGNOFF PASS with 31 checks: setup
+22.0 ps, hold +2.7 ps, 366.4 mW (e) and 1.30% at the top; frozen: no cell added, removed, resized or
moved, the 12 joined flops as the clock tree's exception and 251 nets rerouted; faults 21 of 21, equiv,
rtl, drc and lvs pass. The worst hold is still the busy flag's path, from ``u_launch_arbiter.owner[6]``
through two spare gates to ``spare_g29_flop_1``.

Own scripts on the new metal layout all pass: flat timing +5.1 ps of setup and +3.3 ps of hold (fast);
the clock tree through the hierarchy 545.6 ps and 87.2 ps of skew for core_clk and 130.5 and 7.4 ps for
hclk at the slow corner; SLVT 12.2% of the top's cells; scan shift through all 16 chains; known outputs
after reset; the floorplan and scan check (856 to 858 flops on the core_clk chains, 109 on chain 15); and
the summed IR drop, 2.05%. ``make check-idle-term`` passes on the mended RTL.

Hand-off of the 1.15 GHz revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF and Liberty rule read the functional constraints alone, so each 1.15 GHz revision's timing
models took 26.1 ps of setup uncertainty (3% of 869.5 ps) where its sign-off and the rest of its
hand-off read 27.3 ps. The views now append the revision's uncertainty file; the ECO slice's slow model
gives a minimum period of 858.26 ps, against 857.06 before. The base's views keep their inputs.

``make handoff timing-reports handoff-sdc-compare`` then passed at every corner in both modes on the ECO,
launch, spare and metal revisions. The metal revision's column of the arrival table was measured again
on its new layout (hclk 126.9, 90.7 and 71.1 ps at the slow, typical and fast corners; core_clk
unchanged), and the ECO revision's for the first time on the new layouts. The launch and spare revisions'
worst port ends are those of the table in section Port reference; the ECO and metal revisions' are:

=========== ============= ============= ============= ============= ============= =============
revision    core_clk slow typical       fast          hclk slow     typical       fast
=========== ============= ============= ============= ============= ============= =============
eco         40.8 ps       65.0 ps       40.0 ps       42.9 ps       28.8 ps       19.6 ps
metal       62.0 ps       64.9 ps       43.0 ps       89.7 ps       55.1 ps       38.9 ps
=========== ============= ============= ============= ============= ============= =============

The ECO round keeps the base's hold repair of the hclk inputs, so its typical and fast hclk tolerances
are 28 and 19 ps, as the base's; every other row of both revisions states 30 ps. The ECO revision's
comparison ran again with those rows and passed. ``make handoff-sdc-compare-bad`` still fails its three cases,
each on what it plants (the early arrival, the base's tolerance and the missing uncertainty).
