Metal-only change
=================

The metal revision adds STATUS[7:4] LAUNCH_BUSY and PARAMS[15:12] REVISION to the spare revision's final
top by rewiring spare cells, with no cell added, removed, resized or moved and fill unchanged (make
metal-eco, eco/metal/metal.tcl with eco/metal/spare_cones.py and the cone file eco/metal/cones.txt). The
slice is the spare revision's. Figures below are from the build of commit 910ef64's scripts in the
development build folder, unless a section names another run.

Result
------

The patch script checked all 17 cone expressions against the metal copy's synthesized netlist, mapped them
onto 82 spare cells and 12 spare flops, and found the patched layout equal to the synthesized netlist on a
second random seed. The touched nets routed with no violation, and check_wiring found no fault.

=================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ======
spare kind          NAND2 NOR2  AND2  OR2   AO21  OA21  INV   XOR2  BUF   SDFH
=================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ======
cells used          18    14    5     9     6     9     11    6     4     12
=================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ======

An XOR with one input tied high stands for an inverter, and the AND-OR and OR-AND gates for AND and OR
gates with their third input tied. The 78 gates other than the strong buffers lie a median 9.1 um and at
most 54.2 um from their farthest load. The four strong buffers sit beside the busy flags in the south
corridor and drive the crossing wires 178 to 237 um to the first synchronizer stages in the north.

Timing at the change's own extraction, 869.5 ps, against the start (the spare revision's final top):

================= ============ ============ ============ ============
run               setup, slow  hold, slow   setup, fast  hold, fast
================= ============ ============ ============ ============
spare top (start) +14.8 ps     +31.4 ps     +208.5 ps    +12.6 ps
metal change      +10.9 ps     +31.4 ps     +208.4 ps    +12.6 ps
balanced start    +15.5 ps     +31.4 ps     +208.5 ps    +12.6 ps
metal change      +11.6 ps     +31.4 ps     +208.4 ps    +12.6 ps
================= ============ ============ ============ ============

The last two rows are the runs of commit da18c2e, on the spare top whose stage balances the scan chains
(section Chain balance); the metal change on it took the same spare cells, flops, leaves and chains.

The changed cones keep at least 196.8 ps of setup at the slow corner (the busy flag of port 1) and 41.3 ps
of hold at the fast corner (a synchronizer's second stage); on the balanced start, 191.3 and 40.9 ps. The crossings from the busy flags to the first
stages have 422 ps left of their one-core_clk-period bound at the worst of them.

Clock and scan joins
--------------------

Each new register joined an ungated leaf of its own clock, within the 50 um of every other sink that the
specification allows (section "Metal-only change"):

=============================== ================== ================== ========= ===========
register                        spare flop         leaf               farthest  chain
                                                                      sink
=============================== ================== ================== ========= ===========
g_launch[0].u_port.launch_busy  spare_g29_flop_1   clknet_leaf_62 (3) 20.4 um   scan_out[7]
g_launch[1].u_port.launch_busy  spare_g29_flopx2_0 clknet_leaf_62 (3) 21.6 um   scan_out[5]
g_launch[2].u_port.launch_busy  spare_g29_flop_0   clknet_leaf_62 (3) 18.7 um   scan_out[5]
g_launch[3].u_port.launch_busy  spare_g31_flopx2_0 clknet_leaf_47 (4) 11.3 um   scan_out[9]
eight synchronizer stages       groups g10, g17,   hclk leaves 2, 4,  6.3 to    scan_out[15]
                                g18                5                  13.7 um
=============================== ================== ================== ========= ===========

(3) and (4) are the core_clk leaves behind local trees 3 and 4. Each synchronizer's second stage follows
its own first stage in the chain, and no register follows an existing synchronizer's first stage. The
top's own registers per chain, from the change's report:

========= ========================== ========================== ======================
chains    before (first start)       after (first start)        after (balanced start)
========= ========================== ========================== ======================
0 to 13   856 to 857, 860 on chain 8 856 to 858, 860 on chain 8 856 to 858
14        856                        856                        856
15 (hclk) 101                        109                        109
========= ========================== ========================== ======================

On the balanced start (856 to 858 before, chain 8 at 858 and chains 9 and 13 at 857), the four busy
flags joined chains 5, 5, 7 and 9 as before, which ends with chains 5, 7, 8 and 9 at 858.

The flow's clock report gives the top's insertion delay and skew with the 12 new sinks equal to the
start's within 0.1 ps (slow corner 489.3 to 531.6 ps, skew 42.3 ps, against 489.2 to 531.5 ps and
42.3 ps).

Sign-off's frozen check passes on base_layers and the clock tree with the 12 flops as its only exception,
and reports no cell added, removed, resized or moved (261 nets rerouted on the layout of this section,
309 on the layout with the port fix below, and 332 on the release's layout on the balanced start, run
record "Release 1.2").

Keeping M5 and above
--------------------

One try held M5 to M9 and their vias with [frozen] layers, in a configuration outside the repository that
differs from the revision's only by that line (build folder signoff_try/metal_frozen_layers). It failed:
the router used M5 to M7 for the new nets.

::

    FAIL  frozen       11 of 16 items passed, 123 s
            fail layer/M5: 130 changes: _00954_ (VIA45 new at 740.268 18.252), ...
            fail layer/V5: 78 changes: ...
            fail layer/M6: 78 changes: ...
            fail layer/V6: 24 changes: ...
            fail layer/M7: 24 changes: ...

V7, M8, V8 and M9 are unchanged. The revision's configuration therefore keeps base_layers, ports, pins,
pin order, outline and the clock tree, not the upper layers: the change needs masks up to M7. The layers
below M5 were held by no item, so which of them changed was not measured one by one.

How the patch came to fit
-------------------------

The first layouts of the change missed setup, each for a cause that the next one removed:

* Reusing any layout net with a term's value put new loads on an OR4 of the address decode, which then
  drove 75 fF with 819 ps of slew (-127 ps at hrdata[7]). The patch now reuses only register outputs and
  ports, and builds the rest from spares.
* A shared read-decode term was expanded into every read data bit, giving 114 cells; shared terms are
  now built once.
* Tapping the owner registers' QN with long wires to far spares slowed the owner next-state paths, the
  top's worst (-2,281 ps at first, then -54 ps with the spares held to their corridor within 70 um). The
  patch now taps the copy of a register output with most slack, places the cells that load an output
  with less than 150 ps of slack first and beside it, and forms each OR tree so that late terms pass the
  fewest cells. The spare plan gained two groups over the owner registers and two over the launch ports
  (spare revision, 33 groups), after which the owner paths met (+10.9 ps).
* Joining the busy flags to the shortest chains only took their scan wires 45 to 82 um across the
  arbiter and cost an owner path 17 ps (-6.5 ps); a chain may now hold one register more than the
  shortest.

Chain balance
-------------

The floorplan check holds the top's own registers on the core_clk chains within two of each other. The
launch ECO put its four core_clk registers on chain 8 (860, against 856 and 857 on the others), so the
spare and metal revisions inherit a spread of four. One try moved registers from chain 8 to the two
shortest chains in metal, each the register nearest a register of the short chain. The nearest pairs were
250.6 and 198.4 um apart (a port skid register and an arbiter register to the west end of chains 0 and 1),
and the two scan wires across the corridor took the slow corner's setup to -102.0 ps at 28 ends. The try
was dropped.

The spread was then removed in the spare revision instead, which is an all-layer database: its stage at
the top moves chain 8's last two registers to the ends of chains 9 and 13, whose ends lie 0.6 and
13.8 um away at the scan ports (run record "Spare stage", section "Scan balance"). The floorplan check
passes on both revisions from commit da18c2e on.

Ports behind their buffers
--------------------------

The metal revision's first release run of sign-off passed every check but electrical, whose
port_buffers item failed: 11 AHB inputs (ahb_haddr[2] to [7], ahb_hsel, ahb_htrans[1], ahb_hready,
ahb_hwrite and ahb_hresetn) fed spare gates of the read decode straight from the port net, beside the
port's hold and input buffers. The cone script now reads an input port behind its chain of buffers (the
input buffer's output, where the port's other loads sit). The change is otherwise the same: 82 spare
cells, the same flops, leaves and chains, the frozen table unchanged, stage timing +10.7 ps at the slow
corner, and the netlist EQUIVALENT to the metal RTL. A clean checkout of commit 9da6463 rebuilds this
layout byte for byte.
