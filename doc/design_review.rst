=======================
Riez-RCO design review
=======================

The plan was reviewed against the statement of work by reviewers who had no
part in writing it. Each of them worked concrete cases through the plan and
reported only faults they could show with a failing case. R1 to R12 came from
that review, and R13 and R14 from a second review of the plan. R15 is a fault
in the fix of R2, found while the RTL was built. R16, a fault of the slice
assertions, was listed as an open point and failed the gate-level
simulation of the top's first whole sign-off before it was fixed. The plan was
changed as the fix column says, and the specification describes the design
after those changes. The last column names the test or check that covers
each case, not its result, except for R16, where it also gives the run that
closed it. R17 to R21 come from the review of the launch revision's plan,
R22 to R24 from the review of release 1.0, R25 to R29 from the review of
the spare and metal revisions' plan, and R30 to R32 from the review of
release 1.1, each in its own section below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All traffic goes to one slice with waves of about 8 records. The
       arbiter could grant only a FIFO whose head starts a wave, so each
       wave of that slice waited one idle cycle after the last, and the
       slice fell to about 889 records per 1,000 cycles.
     - high
     - FIFO entries flag that the entry behind starts a wave. The arbiter
       decides in the cycle that pops a wave's last record, may pick the
       same slice's next wave, prefers another waiting slice, and
       allocates the free ports together.
     - test=single (FIGURE single_rate_x1000)
   * - R2
     - All four ports send to one slice. With a fixed port order, the single
       free queue entry per cycle always went to port 0, and records in the
       other ports' skids waited without bound.
     - medium
     - The first port served by each ingress queue rotates every cycle.
       This fix failed in turn and was replaced (R15).
     - test=single (share per port, longest wait for rec_ready)
   * - R3
     - The throughput window opened when every slice had sent a wave. A
       single-slice run never opened it, and in the spread run it opened
       before any sorted batch was held in reserve, giving 3,999.
     - medium
     - The window covers 4,096 cycles from the point at which every
       targeted slice has launched three batches, and the run fails unless
       every accepted record is launched exactly once after the final drain.
     - test=workload, test=single
   * - R4
     - Nodes in round-robin order send both records of every row to one
       sorted bank for runs of 32 rows. With a one-entry skid the scatter
       took 504 to 510 cycles, and with scan and reload a batch overran the
       512 cycles after which its arrival buffer is refilled.
     - medium
     - Eight-entry skid per sorted bank, which bounds the row phase at
       512 - 256 x 8 / R cycles (448 at 64 buckets, 480 at 128). Two-stage
       scan in its own registers, reloaded after the previous batch's last
       match. The specification proves the bound.
     - test=roundrobin, which times the rows of round-robin batches at the
       SRAM pins against the bound (445 cycles at 64 buckets), and the same
       run at 32 and 128 buckets in make check-buckets (381 and 477)
   * - R5
     - The AHB reset went through a two-flop synchronizer. A master may start
       a transfer in the first cycle after HRESETn rises, and that write was
       lost while the slave still sat in reset with HREADYOUT high.
     - high
     - ahb_hresetn is timed as an hclk input and used directly as the
       synchronous reset of the slave and its registers. Only its copy into
       the core domain is synchronized.
     - test=reset_traffic (write and read in the first hclk cycle after
       each reset)
   * - R6
     - With a toggle handshake and independent resets, a core reset alone
       could leave the core with an old configuration word, or miss one
       written during the reset, depending on how many writes came before.
       Readback then differed from what the core used.
     - high
     - Each domain's reset state crosses as a synchronized level, and when
       either reset ends the hclk side sends every configuration word again.
     - test=reset_config (odd and even write counts, each cycle of the
       crossing)
   * - R7
     - scan_en held constant in both modes breaks the constraint check, and
       timing it in functional mode leaves about 405 ps for some 32,000
       pins. A registered slice scan port would also shift its own enable.
     - medium
     - scan_en is 0 by case analysis in functional mode and live in shift,
       at 50% of the 10 ns shift clock. Clock, reset and scan ports are not
       registered at the slice boundary. Synchronizer stages stay in order
       in the chains.
     - sign-off constraint checks in both modes. The scan shift simulation
       is not written yet
   * - R8
     - A 70 um column between slices 3 and 4 for the top's logic is a channel
       between partitions, where at most 12 um is allowed.
     - high
     - Slices stand in one row with gaps of at most 12 um (11.66 um as
       placed, die 1,452.4 um wide), and the top's logic moves into the
       north and south corridors.
     - CI floorplan check (gaps between slices)
   * - R9
     - A slice meeting its own 350 ps insertion and 80 ps skew under a
       300 ps trunk with 30 ps of tap spread gives 630 ps and 110 ps through
       the hierarchy, over 595 and 100.
     - medium
     - The slice is planned at 265 ps and 65 ps, the trunk at 300 ps with
       taps within 30 ps, all read as propagated arrival without derate at
       every corner.
     - clock report of each level. The flat timing check through the
       hierarchy is not written yet
   * - R10
     - No output order was defined. Port 1 accepts X for node 8 at cycle 10
       and port 0 accepts Z for node 8 at cycle 11 while the queue is full,
       and Z can reach the slice first. A node's next wave can also overtake
       on another launch port while the first port is held.
     - medium
     - Within a wave records keep their order of arrival at the slice, so
       one port's records of one node keep acceptance order. The order
       between waves and slices is free, as the interface document says.
     - scoreboard in every run, test=backpressure
   * - R11
     - A record accepted at cycle 0 reaches the intake at edge 5, but a flush
       seen at cycle 1 reached the slice near edge 4, so the record fell into
       the next batch and waited for the timeout. An idle flag built from
       slice status two or three cycles old could rise while a record was in
       a corridor.
     - medium
     - The flush travels in-band behind earlier records. sb_idle is built
       from the skids, queues, credits, corridor registers, slice status and
       launch FIFOs.
     - test=flush. test=slices times the record path itself: a lone record
       from every port into every slice reaches its arrival bank at edge 6
   * - R12
     - At batch hand-over, a scan reading live counts over several cycles
       counted the next batch's first record, a record in the closing cycle
       could split between batches, the emitter could start while a skid
       still held a write, and the empty lane of an odd partial batch could
       match.
     - medium
     - Counts are copied in one cycle at close, a record in the closing
       cycle belongs to the closing batch, a batch is sorted only when the
       write stage and skids are empty, the empty lane is masked, and the
       stall comes from registered state.
     - test=handover
   * - R13
     - The port registers are clocked 500 to 565 ps after the core_clk pin,
       because they are matched to the slice registers. A 40% output delay
       counted from the pin leaves about 518 ps, so every launch output and
       rec_ready fails and sb_idle has about 428 ps, while inputs need over
       500 ps of hold padding. Matching external latency in the constraints
       hides this, and the silicon then works only if the neighbours'
       registers are clocked as late, and the plan did not say so.
     - high
     - Port delays are referenced to the mean clock arrival at the top's
       registers of the clock, with the percentages kept. The integration notes ask the
       neighbouring blocks to clock their registers at that arrival within
       30 ps. The arrival is measured on each revision's routed layout at
       each corner and tabled in the integration notes, and the hand-off
       constraints are generated from that table. The committed constraints
       count from the reference register's late or early arrival, up to
       39.7 ps from the mean at the slow corner, which the notes explain.
     - sign-off port budget and port-register skew checks; make
       handoff-sdc-compare, end by end at every corner (run record
       "Release 1.0")
   * - R14
     - A core reset during a counter read cleared the snapshot flops at the
       edge where the hclk side captured them, so the read returned a mixture
       of old and cleared or metastable bits. An AHB reset could likewise
       clear the configuration word while the core was capturing it. RTL
       simulation shows only clean values and a structural check sees a
       qualified crossing.
     - high
     - Snapshot and configuration holding registers have no reset. They load
       only when a new handshake starts, never during their own domain's
       reset, so the data is stable until the receiver has captured it.
     - test=reset_config, test=reset_counter (each reset in each cycle of
       both handshakes), sign-off crossing check
   * - R15
     - All four ports send to one slice, whose queue frees an entry every
       second cycle. With the R2 rotation advancing every cycle, the free
       entry always met the same two ports first, and the other two
       starved. A queue-level run outside the testbench gave 0, 975, 0 and
       975 grants.
     - medium
     - Each queue keeps its own port order in flops and moves it past the
       last port served, so a port that keeps offering is served within
       four grants. The same run then gave 488, 487, 487 and 488.
     - test=single (share per port between 23% and 27%, longest wait for
       rec_ready). The queue-level run is not a committed test
   * - R16
     - The gate-level simulation of the top starts every flop at a random
       value or at all ones. The top's staged reset can then reach a slice
       high before the bench's reset does, and the slice assertions judged
       state that no reset had set. Every one of the 24 runs failed at time
       0 on the scatter assertion.
     - medium
     - Each slice unit with assertions keeps a simulation-only history of
       its reset and starts its assertions once the reset has been held low
       for the specified 16 cycles (commit dfbe583). Synthesis drops these
       registers, and the slice netlist is unchanged.
     - sign-off gate-level simulation of the top from three random starts
       and from all ones, which passes 24 of 24 in the run record "Top,
       second pass: scan, power grid, clock tree, and a whole sign-off that
       passes", section Results

Launch revision
===============

The plan of the launch revision, a functional ECO of the 1.15 GHz revision,
was reviewed in the same way against the RTL, the testbench and the
documents of release 1.0. In its first form the arbiter started a new wave
only on a port whose lch_ready had been 1 at the previous edge, under a CTRL
bit. The findings below turned it into a launch port mask at its own offset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - The stall run drops lch_ready[0] at cycle 1,536 of full traffic, when
       port 0 already carries a wave. A rule on new waves leaves that wave
       in place, its slice still stops the record ports, and the settled
       figure stays near 58 with or without the rule. Starting waves only on
       a drained port that was still ready after draining costs about three
       idle edges a wave, below 4,000 at waves of 8 records.
     - high
     - Software masks the launch ports that will stay not ready, for example
       behind a fused-off shader engine. The stall of a wave already in
       flight stays, and the interface document says so.
     - test=masked_port, port 0 masked and low from reset (FIGURE
       masked_port_rate_x1000, at least 2,900), and test=launch_stall,
       kept with release 1.0's figures
   * - R18
     - After a flush only slice 5 holds a wave of 3 records, and port 0 is
       masked. If only the grant looked at the mask, port 0 would still take
       port rank 0, the lone slice would be matched to it alone and never
       launch, and sb_idle would stay 0. If free itself were masked, a port
       whose wave ends while masked would keep its owner.
     - high
     - eligible = free & mask in the port ranks, the count of free ports
       below, the test for a waiting slice left, the grant and the
       continuation. The release at the end of a wave stays on free.
     - test=masked_flush, test=mask_change and mutants on each use of the
       mask
   * - R19
     - Sign-off's equivalence check compares the final netlist with the
       configuration's synthesized netlist, not with the RTL. The base's
       synthesized netlist fails once the function changes, a netlist
       written from the layout is larger than the check accepts (1.5 x
       34,000 cells), and no tool derives a functional patch.
     - high
     - The patched RTL is synthesized on a copy with the same script. That
       netlist is the revision's synthesized netlist, the equivalence
       reference and the source of the logic laid into the top. Removed and
       added cells are counted against 1% and are the frozen check's only
       exceptions.
     - sign-off equiv and rtl on the launch revision, and the equivalence
       checker on the patched netlist
   * - R20
     - New flops on lch_ready, fed from the pin buffer alone, miss hold by
       tens of ps at the fast corner, and port registers on the nearest
       clock leaf fall outside the port registers' arrival spread.
     - medium
     - Dropped with the mask. The launch revision adds no port register,
       and the mask's registers join the configuration crossing on its
       gated clocks.
     - sign-off crossings, clocks and slack on the launch revision
   * - R21
     - A mask field in CTRL is cleared by the drain procedure's CTRL write
       (0x3), which masks every port, and test=ahb expects CTRL to read 0
       after a write of 0xFFFF_FFFC.
     - medium
     - LAUNCH_MASK has its own offset (0x24) and resets to 0xF. A test whose
       expectation the new offset changes is changed in the launch
       revision's patch and listed there.
     - test=ahb on the patched RTL, and test=masked_flush (a flush with a
       port masked)

Review of release 1.0
=====================

Release 1.0 was reviewed against the integration notes and the statement of
work once it had shipped. Each finding is closed by a run or test that can
fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The integration notes ask the neighbours to clock their port
       registers within 30 ps of the mean port-register arrival, but the
       hand-off comparison only asked for positive slack against the mean.
       At the fast corner an AHB-Lite interconnect register clocked 30 ps
       early misses hold from ahb_hsize[2] to u_ahb_slave.write_lanes[1] by
       11.4 ps (hand-off slack +18.6 ps). 36 hclk input holds are below
       30 ps at the fast corner and 11 at the typical one, in both released
       revisions.
     - medium
     - The comparison holds every port end to the tolerance that a committed
       table states for each revision, corner and clock, and fails where a
       row is missing. The base revision's present layout and the ECO round
       on it state 28 ps (typical) and 19 ps (fast) for hclk and 30 ps
       elsewhere. The launch
       layout's hold repair takes the hclk inputs 20 ps early, so the
       launch revision and the two built on it state 30 ps everywhere.
     - make handoff-sdc-compare on every revision and
       make handoff-sdc-compare-bad (run records "Hand-off port tolerance"
       and "Release 1.1")
   * - R23
     - The scan shift and the bucket runs called Verilator directly, and the
       tool notes listed no simulation step, against the team's choice of
       simulator.
     - low
     - Both build through the simulator's own command with the same options.
       The tool notes list every simulation step and its tool. Sign-off's
       testbench stays in Verilator, because the sign-off command runs it.
     - make check-scan-shift on every revision, make check-buckets, and
       their bad cases (run record "Own checks, scan shift and bucket runs
       in the simulator")
   * - R24
     - Dropping launch_drained from sb_idle passes every run of release 1.0,
       and the term was held redundant by reasoning alone. A free slice box
       can raise sts_empty together with out_valid, so a proof at the top
       needs an assumption on the slices.
     - low
     - With each slice held to its launch promise (no sts_empty while a
       record is being passed out, in the cycle after, or while a wave is
       open), itself proved on the emitter RTL, sb_idle with and without
       the term is proved equal after a legal reset. The equivalence
       checker left the pair undecided within 20 minutes, and an open
       property checker stands in. The term stays in the frozen RTL, and
       the launch revision needs it.
     - make check-idle-term and make check-idle-term-bad (run record "Idle
       flag without the launch FIFO term")

Review of release 1.1
=====================

Release 1.1 was reviewed against its run records, the README and the
specification once it had shipped. Each finding is closed by a change that
can be seen in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30
     - The run record "Launch ECO", section Equivalence, said that the base's
       synthesis stages guide the launch equivalence, while make has run it
       with no stages since commit bcad0cc. A rerun as the record described
       it, with the base's stages, had given no answer after 31 minutes.
     - low
     - The record says that the equivalence runs unguided and gives the
       checker's times in the release and confirmation runs (38.0 s and
       25.6 s) and the bad case.
     - make launch-equiv and make launch-equiv-bad (run record "Launch
       ECO", section Equivalence)
   * - R31
     - The README named releases 1.0 and 1.1 by references that a clone of
       main does not hold, so neither name checked out.
     - low
     - The README and the records name the releases by their commits alone,
       cd62d19 and bcad0cc, which a clone of main checks out.
     - git checkout of both commits on a clone of main
   * - R32
     - Scan chain 14 passes all four chains of slice 7 and holds 6,722
       flops, against 3,788 to 3,794 in chains 0 to 13, so every pattern
       shifts for 6,722 cycles (67.2 us at 100 MHz), 1.77 times chains 0 to
       13 and 1.69 times the 3,985 of a balanced set. The 32 slice chains
       cannot split evenly over 15 core_clk chains, and the top's flops were
       cut into equal strips instead of being spread against the slice
       chains. The specification and the integration notes gave neither the
       chain lengths nor the shift time.
     - medium
     - None in the frozen layouts. The specification and the integration
       notes give the chain lengths and the shift time of every revision and
       list the imbalance as a weakness, and the specification gives the
       balance that a derivative with new slice views would take (eight
       chains a slice, about 3,985 flops in every top chain).
     - make check-scan-shift on every revision, which prints each chain's
       length (run record "Release 1.1")

Spare and metal revisions
=========================

The plan of release 1.2 adds spare cells to the launch revision's tapeout
database as revision spare, and makes a metal-only change on them as
revision metal, which adds STATUS[7:4] LAUNCH_BUSY and PARAMS[15:12]
REVISION. It was reviewed in the same way against the RTL, the flow
settings, the makefiles and sign-off's notes, and changed as the fix column
says. The last column names the test or run that covers each finding. Its
results are added as the runs are done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - LAUNCH_BUSY taken from the owner registers falls when a wave's last
       record is pushed into the port's two-entry output stage, not when it
       transfers. A port masked while lch_ready is low, with its last
       records waiting there, reads 0, and software takes it as drained. No
       planned run told the two apart, since the stall run keeps the mask at
       0xF and the mid-wave mask run has lch_ready high. Tapping the owners'
       next-state nets instead would load the top's worst setup ends, which
       a metal-only change cannot resize.
     - high
     - Bit p is a core_clk register loaded from the owner registers and the
       port's output-stage valids, so it stays 1 until the last record has
       transferred. The latency bound counts that register.
     - the metal revision's bench run that masks a port while its
       lch_ready is 0 and its last records wait in the output stage, in
       which LAUNCH_BUSY must read 1 until the last one transfers, and the
       planted fault that takes the bit from ownership alone, which that run
       must catch
   * - R26
     - Spare flops left on a clock leaf are new sinks, which a frozen clock
       tree with no exception refuses, and the metal revision's exceptions
       would then name flops that were already sinks. The nearest hclk leaf
       to the AHB slave may be that of the hold or capture gate, on which a
       synchronizer samples only when a handshake starts. A flop far from
       its leaf's sinks cannot move in a metal-only change: in the launch
       ECO's first build a register 130 um from its leaf added 24 ps,
       against 20.7 ps of skew left under 100 ps.
     - high
     - The spare flops' clock, scan-enable and scan-in pins are tied. A new
       flop joins an ungated leaf of its own clock and a chain of that clock
       through metal, within a distance derived from the skew left, and the
       metal revision's clock tree exceptions name exactly the flops that
       join.
     - sign-off's frozen and clocks checks on the spare and metal
       revisions, the own insertion delay and skew script on both, and the
       scan shift through every chain with the new chain lengths
   * - R27
     - The top's floorplan makes no rows in the gaps between slices, which
       are narrower than twice the row halo, so spares planned there cannot
       be legalized with every start cell locked. The busy crossing from
       the south corridor to the north has no row on its way either.
     - medium
     - Spares go only in the corridors, densest in the mid-strip spans. The
       crossing's wire is driven as one net from a corridor and budgeted
       against the constraint that the other crossings have.
     - the spare stage's placement, with every spare in a corridor row and
       no start cell moved, sign-off's slack on the metal revision, and the
       crossing's path in the metal revision's run record
   * - R28
     - The floorplan check reads each level's base detailed placement
       whatever the revision, so it would print the base's 52.0% for the
       spare revision (the signed-off slice fills 54.0% of its core after
       the clock tree and repairs). Its scan item fails on every scan flop
       outside a chain, which every unused spare flop is.
     - medium
     - Utilization is read from each revision's final database and held to
       52% within 3 points. The check reads that database and exempts
       unused spare flops by their name prefix. New flops always join a
       chain, since the design is full scan.
     - the floorplan check on the spare and metal revisions, seen to fail
       once on a bad input
   * - R29
     - Release 1.1 had no table of sums, so a byte comparison of its launch
       databases would compare a build with sums written from itself and
       prove nothing.
     - medium
     - Release 1.1's commit is built on a clean clone, its sums are
       committed beside release 1.0's, and the release run compares both
       tables.
     - make release-1-0-compare and make release-1-1-compare in the
       release run, and make release-1-0-compare-bad and make
       release-1-1-compare-bad, each of which must fail on its one wrong
       sum. The table was also compared with a second clean build (run
       record "Release 1.1", section Table of sums)

Results for R25 to R29, from release 1.2's runs (run record "Release 1.2"):

* R25: the metal bench's run ``test=reset_counter,then=busy_held`` passes, and the planted fault that
  takes the bit from ownership alone fails it, in the metal configuration's faults check (21 of 21
  faults caught).
* R26: sign-off's frozen check passes on both new revisions, with the spare flops as the spare
  revision's clock tree exception (sign-off counts an added flop whatever its clock pin) and exactly the
  12 joined flops as the metal revision's. Its clocks check passes on both, the own clock tree script
  gives 79.4 ps of skew through the hierarchy with the new sinks (79.3 ps before), and the new registers
  lie 6.3 to 21.6 um from the other sinks of their leaves, against the 50 um allowed. Scan shift passes
  through every chain with the new lengths (chain 15 at 109).
* R27: every spare lies in a corridor row and no start cell moved. The crossing wires from the busy
  flags keep 422 ps of their one-period bound, and sign-off's slack check passes on the metal revision.
* R28: the floorplan check reads each revision's final DEF, gives the slice 54.2% of its core and
  exempts the unused spare flops, and fails on its bad final layout. The spare stage balances the top's
  chains on any start; the launch layout's chains already lie at 856 or 857, and the check passes on the
  launch, spare and metal tops (run record "Three RTL mends, laid out on every revision").
* R29: release 1.0's 15 files and release 1.1's launch layouts equal their tables on a clean checkout of
  commit 08709c0 or earlier, and each bad table fails on its one wrong sum. Later commits build other
  layouts, so the comparisons run only there.

Open points
===========

These weaknesses are known and not yet fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - effect
   * - The launch arbiter may grant a wave to a port whose lch_ready is low
       while other ports are idle.
     - The interface allows it, but it costs throughput under launch
       backpressure. In test=backpressure, with lch_ready[0] held at 0
       under spread traffic, ports 1 to 3 launched 2,967 records per 1,000
       cycles over the first 4,096 cycles (FIGURE
       stalled_port_launched_x1000) and 58 over the next 4,096 (FIGURE
       stalled_port_settled_x1000). Seeds 2 to 5 of the same run give
       2,529 to 3,000 and 0 to 247. Port 0 holds the start of one wave, so
       that slice stops, its ingress queue fills, the port skids holding its
       records block every record port, and the block stalls until
       lch_ready[0] rises. The launch revision lets software mask a port
       that will stay not ready (R17), but a port that falls not ready
       during a wave still stalls the block in every revision.
   * - The equivalence checker could not decide that launch_drained is
       redundant in sb_idle of release 1.0 (R24).
     - The property checker's proof stands in and rests on the slices'
       launch promise, which is proved on the emitter. The wiring of the
       proof's wrapper to riez_rco was checked by reading only.
   * - An AHB reset alone sets LAUNCH_MASK back to 0xF in the launch
       revision, and the core takes the reset value with the next
       configuration word.
     - On a part with a fused-off launch port every port is enabled again,
       and the first wave that reaches that port stalls the block. The
       integration notes ask for ahb_hresetn with core_rst_n on such a part,
       or alone only with the block empty, and for the mask to be written
       again. The plan keeps the mask under ahb_hresetn.
   * - The launch revision's bench accepts either mask value for about 64
       edges after a mask write, and changes the mask only in directed
       runs.
     - A fault that shows only inside that window, or only under a mask
       change at a random time in random traffic, would pass. Sign-off's
       mutant sample (50 mutants) drew none in the new logic, so ten planted
       faults stand in for the mutants on the new terms.
   * - Scan chain 14 passes all four chains of slice 7 and holds 6,722
       flops, against 3,788 to 3,794 in chains 0 to 13, in every revision.
     - Every pattern shifts for 6,722 cycles (67.2 us at 100 MHz), 1.69
       times the 3,985 of a balanced set of 15 core_clk chains. The chains
       are frozen with the layouts. A derivative with new slice views would
       cut each slice into eight chains, which balances the top's chains at
       about 3,985 flops (Riez-RCO specification, section Scan and clock
       gating).
   * - The access counts that the SRAM model keeps for the bench are
       totals over every SRAM, because the bench must not reach inside the
       design.
     - The two slice control mutants that used to survive (the scatter
       write stage valids without their reset, and the chip enable of
       bank 1 of arrival buffer 1 held high) are caught. A read of a row
       that holds no record passes when another SRAM reads a record of the
       same row at the same edge, and the access counts leave out every
       stretch between two drains that holds a core reset.
