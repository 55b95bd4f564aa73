Slice, SRAM checks for the two surviving control mutants
========================================================

Sign-off's mutants check on the frozen slice RTL left two mutants in control logic alive. Both show
only at the SRAM pins. We now check those pins through the SRAM model, which reports into a package of
the testbench, and the same check catches both. The RTL did not change.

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
written, and the stale values are never used. The record of the sign-off on the frozen RTL said that one
stale SRAM write falls into the second cycle of a reset. That is not so, because the sorted buffer's own
reset holds the enable and write enable low.

Mutant 103 holds the chip enable of bank 1 of arrival buffer 1 high. The write enable is shared by the
two banks of a buffer, so that bank also takes the record that the intake writes to bank 0 of the same
row. The intake writes record i to bank i[0] of row i[8:1] in order, so the bank's own record (2r + 1)
overwrites the copy one record later. If the batch closes after record 2r, the copy stays in row r,
which is then the last row of an odd-sized batch, and the scatter masks lane 1 there. In every other
cycle the bank reads the row that its address flops hold, and the scatter takes arrival read data only
from reads that it issued.

Neither mutant changes a port of the slice in a reset of the specified length (16 cycles). Mutant 97
moves the address and data pins of a disabled sorted SRAM at the second edge of a slice reset, and
mutant 103 enables one arrival SRAM in every cycle, reset included, and writes a copy into it.

The check on the SRAM pins
--------------------------

The bench may not reach inside the design, and sign-off's design check rejects a ``bind`` into
``fakeram_256x64`` (``bench/inside``), which we tried first. The SRAM model is the macro's model in
sign-off, and a model may report through variables in a package of the bench. The model therefore
counts its own accesses into the package ``rco_tb_sram``, summed over every SRAM, so that nothing
depends on instance names, which differ between the RTL, the gate netlists and the mutants' flattened
netlist. Each model keeps one bit per row for an unread record. The bench starts a new epoch at the
fifth edge of each core reset, which drops the records that the reset lost. The design check accepts
the package (below).

The bench checks what the specification, section SRAM accesses, now states:

* at the end of every drain, when no core reset fell since the last drain, the SRAM writes and the
  reads of an unread record each equal twice the launched records, and no write hit an unread record;
* at every edge, a read of a row that holds no unread record meets a record read of the same row
  (the odd row that the scatter reads with the last record of an odd batch);
* from the sixth edge of a core reset until the release, no SRAM is enabled and no SRAM pin changes.

The counts cover every record of a run except those of a window in which a core reset fell, so the
reset runs check few records by count. The pairing rule is weak where slices read the same row at the
same edge, since the totals do not tell the slices apart.

Runs
----

On the RTL both levels pass, and the slice's gate simulation passes on the synthesized and the final
netlist (copied from the last whole sign-off of the slice)::

    signoff run signoff/rco_slice.toml -j 3 --only design,bench,gatesim --out build/so-rco_slice

    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        15 of 15 items passed, 69 s
    PASS  gatesim      24 of 24 items passed, 739 s

    signoff run signoff/riez_rco.toml -j 3 --only design,bench --out build/so-riez_rco

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 48 s

Every run prints its totals. The counts agree in all twelve runs on the RTL, for example:

=================== ========== ============ =========== ==================
Run                 writes     record reads other reads records by count
=================== ========== ============ =========== ==================
test=workload       68,680     68,680       4           34,340
test=backpressure   51,412     51,412       222         25,706
test=slices         123,956    112,040      1,214       54,832
test=reset_traffic  35,931     22,961       59          1
=================== ========== ============ =========== ==================

The other reads are the odd rows of odd batches. In the reset runs, records written before a reset are
never read, and only the last window after the last reset is counted.

The mutants check, run again with the new bench::

    signoff run signoff/rco_slice.toml -j 3 --only mutants --out build/so-mut

    PASS  mutants      2 of 2 items passed, 187 s
        all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
        control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The kills are the new checks failing on a bad design. Mutant 103 fails all three in
test=roundrobin, the first run that sign-off reports for it: the pairing rule and the quiet reset at
the sixth edge of the start-up reset, and the counts at the drain (``mutants/runs/103.log``)::

    ERROR 5454: SRAM read of row 255 at cycle 6, which holds no unread record, with no record read of that row
    ERROR 5454: SRAM pins moved or an SRAM was enabled at cycle 6, edge 6 of a core reset
    ERROR 7050659: roundrobin drain: 6620 records launched, but 14776 SRAM writes, 13240 record reads and
                   1536 writes over an unread record (expected 13240, 13240 and 0)
    SRAM: 7810 cycles with a read of no record, 21 cycles of core reset with SRAM activity
    BENCH FAIL

Each rule reports its first failure and counts the rest. Mutant 97 fails in test=slices, in each of
the three core resets that the run gives while the skids of every slice hold rows: the sorted SRAM's
address and data pins change at the sixth edge, which the model sees at the seventh
(``mutants/runs/97.log``)::

    ERROR 60583032: SRAM pins moved or an SRAM was enabled at cycle 66648, edge 7 of a core reset
    SRAM: 0 cycles with a read of no record, 3 cycles of core reset with SRAM activity
    BENCH FAIL

Mutant 97 is caught only by the quiet reset, and only where a reset reaches a slice while its scatter
matches a row, as the skid resets of test=slices do. Its counts agree, because no SRAM is written.

============================= ============= ============= =============
Figure                        before        after         bar
============================= ============= ============= =============
general draw caught           30 of 30      30 of 30      26 of 30
control draw caught           18 of 20      20 of 20      14 of 20
============================= ============= ============= =============

Not run: the top's gate simulation, whose final netlist this build does not hold, and the top's
mutants check. The project's scan shift simulation of the slice (``make check-scan-shift-rco_slice``)
and the four-state reset simulation of the RTL, which compile the model too, still pass with the
package.
