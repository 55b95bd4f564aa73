Top gate simulation, the arrival enable probe
=============================================

A probe assertion, that an arrival SRAM bank is enabled only when it is written or read, passed the RTL
bench but was reported to fire in the workload run on the top's final netlist with the slices as RTL,
which is what sign-off's gatesim check simulates. The probe's own text was not kept, so we wrote the
property again and ran it the same way, to learn whether the firing came from a race in the zero-delay
gate simulation or from a real difference between the RTL and the netlist.

Probe and runs
--------------

The probe was bound into every ``rco_slice_arrival`` of all eight slices, outside the repository. At
each edge where the slice reset was high at this edge and the one before, it flagged a bank whose
``sram_ce`` was high although the edge before had neither an intake write to that bank
(``write_enable``, ``write_buffer``, ``write_bank``) nor a scatter read of its buffer (``read_enable``,
``read_buffer``), and the reverse, an access that left the enable low. The bench was built in Verilator
with the options of sign-off's gatesim check, on the flattened final netlist of the top that sign-off
made in the top's last whole sign-off (``gatesim/final/flat.sv``) and the slice RTL of this tree, and run with
``+verilator+rand+reset+2`` and seeds 1 to 3, with all ones and with all zeros.

=================== ============================ ===========
Run                 starts                       probe
=================== ============================ ===========
test=workload       seeds 1 to 3, ones, zeros    silent
test=single         seeds 1 to 3, ones, zeros    silent
test=roundrobin     seeds 1 to 3, ones, zeros    silent
test=backpressure   seeds 1 to 3, ones, zeros    silent
test=flush          seed 1                       silent
=================== ============================ ===========

Every run ended with BENCH PASS. The other seven runs were not repeated with the probe.

No race at the slice clock
--------------------------

In the flattened netlist that sign-off simulates, the clock-tree buffers are resolved into plain
assignments, and every slice's ``core_clk`` is the top's ``core_clk`` port itself (``assign n_so8 =
\core_clk [0]``). The registers that drive the slice inputs sit on that same net, for example slice 0's
``in_valid``::

    always @(posedge n_so8) _s30071_0 <= ...;  // g_slice[0].u_queue.in_valid$_DFF_P_

so the slices and the corridor registers that feed them change in the same evaluation step, and there is
no delta-cycle skew between them. The only derived clocks in the netlist are those of the top's
clock-gate cells (the timeout taps and relays), which the RTL has too, through the clock-gate model.

A race at the slice clock can therefore not explain the firing, and the probe as written here does not
fire. The remaining explanations are a different form of the probe (for example one that judged state
before the staged reset reached the slice, which the random starts give for the first few cycles) or a
run outside sign-off's gatesim with buffer cells kept as separate processes. Neither could be checked
without the probe's text. The probe cannot become a bench check, because the bench may not reach inside
the design (see the record of the surviving slice mutants), so nothing in the bench changed.
