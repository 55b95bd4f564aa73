Slice, the two surviving control mutants
========================================

Sign-off's mutants check on the frozen slice RTL was run again on its own with three jobs::

    signoff run signoff/rco_slice.toml -j 3 --only mutants --out build/so-mut-base

    PASS  mutants      2 of 2 items passed, 187 s
        note: survivor 97 (control): rtl/rco_slice_scatter.sv:308: u_scatter.g_bank[0].u_skid.rst_n
              stuck at 1 in 'if (!rst_n) begin', in the logic of u_scatter.write0_valid
        note: survivor 103 (control): rtl/rco_slice_arrival.sv:55: u_arrival.g_buffer[1].g_bank[1].sram_ce
              stuck at 1

All 30 mutants of the general draw were caught and 18 of the 20 in control logic (one more in each draw
was proved equivalent and redrawn), against bars of 85% and 70%. The two survivors are the ones that the
record of the sign-off on the frozen RTL names. We looked again at what each one changes, and whether a
test can catch it.

What the mutants change
-----------------------

Mutant 97 removes the reset of the scatter's write stage valids (``write0_valid`` and ``write1_valid``).
At the first edge of a reset they then load ``match`` instead of clearing, and ``match`` is already low
from the second edge on, because ``row_valid`` and ``hold`` are reset. The valids can therefore only
be high between the first and the second edge of a reset. The skids' valid bits and pointers, the
sorted-buffer state (``busy``, ``matched``, ``sorted``) and the sorted SRAMs' ``sram_ce`` and
``sram_we`` flops are all reset at that second edge. The only flops that take the stale lane are
therefore flops without a reset: the sorted buffer's ``sram_addr`` and ``sram_wdata``, while the chip
enable of that SRAM is held low, and the data of a skid entry whose valid bit stays clear. No SRAM is
written. The next access after the reset loads the address and data flops in the same edge that raises
the enable, and a skid entry is loaded again by the push that sets its valid bit, so the stale values
are never used. The record of the sign-off on the frozen RTL
said that one stale SRAM write falls into the second cycle of a reset; that is not so, because the
sorted buffer's own reset holds the enable and write enable low.

Mutant 103 holds the chip enable of bank 1 of arrival buffer 1 high. The write enable is shared by the
two banks of a buffer, so that bank also takes the record that the intake writes to bank 0 of the same
row. The intake writes record i to bank i[0] of row i[8:1] in order, so the bank's own record (2r + 1)
overwrites the copy one record later. If the batch closes after record 2r, the copy stays in row r,
which is then the last row of an odd-sized batch. That row has no lane 1 record, and the scatter masks
lane 1 from the match, the pointer update and the write. The scatter never reads a buffer that the
intake is writing. In every other cycle the bank reads the row that its address flops hold, and the
scatter takes arrival read data only from reads that it issued, for which the enable is high anyway.

Neither mutant changes any port of the slice in a reset of the specified length (16 cycles). Mutant
97 shows only at the address and data pins of a disabled sorted SRAM, and mutant 103 only at one
arrival SRAM's enable, write and read activity and at a row that is overwritten before it is read.

Why no test was added
---------------------

A bench check on the SRAM pins would catch both: mutant 97 with "from the second edge of a slice reset
until its release no SRAM pin moves", and mutant 103 with "an arrival bank is enabled only in a cycle
after the intake writes it or the scatter reads its buffer". Such a check has to read pins inside the
slice. Module names inside the slice differ between the RTL, the mutants' flattened netlist and the gate
netlists, so only a ``bind`` to the SRAM model would reach them everywhere. Sign-off's design check
rejects that, because the bench must not reach inside the design::

    signoff run signoff/rco_slice.toml -j 3 --only design --out build/so-design-try -v

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 1 places where the bench reaches inside the design:
                 tb/rco_tb.sv:160 bind fakeram_256x64

A check placed in the SRAM model itself would reach the same pins by another route, and an assertion in
the RTL is not compiled into the mutants' netlist. A reset shorter than the specified 16 cycles would
show mutant 97 at the ports, but its outcome is not specified, so a test of it would judge nothing that
the specification promises. No port test can show mutant 103, since it costs power only and the bench
does not judge power.

Both mutants stay listed as weaknesses of the bench in the README and in the design review's open
points. No formal proof that the slice ports are unchanged was run. Sign-off's own analysis, which sets
aside mutants that change only a RAM's pins while it is idle, did not finish on mutant 97 and found a
change of memory contents in mutant 103, so neither was set aside.

============================= ============= =============
Figure                        this run      bar
============================= ============= =============
general draw caught           30 of 30      26 of 30
control draw caught           18 of 20      14 of 20
============================= ============= =============
