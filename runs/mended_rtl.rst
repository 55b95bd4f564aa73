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
