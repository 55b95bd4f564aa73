Hand-off port tolerance
=======================

The integration notes ask the fabric, the dispatcher and the AHB-Lite interconnect to clock the registers
that face our ports within 30 ps of the mean port-register arrival. Until now ``make handoff-sdc-compare``
only checked that every port end kept a positive slack with the hand-off constraints, which count from
that mean. A neighbour clocked t ps off the mean takes exactly t ps from the ends that face it (early
costs our input hold and output setup, late costs our input setup and output hold), so positive slack
alone does not show that the block meets the 30 ps. The lowest hand-off slack of the release, +18.6 ps
at an hclk input hold at the fast corner, showed that it does not everywhere.

The comparison now reads a tolerance table, ``constraints/arrival_tolerance.tsv``, with one row for each
revision, corner and clock, and fails where any port end's hand-off slack is below its row's tolerance,
and where an end's revision, corner and clock has no row. The released layouts must not change, so the
rows of the base and the ECO revision state what the block meets where that is below 30 ps.

Run
---

``make handoff-sdc-compare REVISION=base`` and ``REVISION=eco`` at commit 573b528, side by side with
``OWN_THREADS=4``, on the build folder of release 1.0 (commit cd62d19). Every flow stage and hand-off
view was found unchanged by its content sums, so only the 24 timing sessions ran (about 22 minutes). Every
session reported the same ends with the same slacks as the release run, a few of them in another order
among equal slacks. Commit a4bc3d7 only changes the wording of a failure, and its check gives the same
output on these logs.

Both revisions passed in both modes at every corner, for example::

    tolerance base fast core_clk stated  30.0 ps, met   36.7 ps at in hold g_port[2].u_skid.entry_record[0][50]$_DFFE_PP_/D from rec_data[178]
    tolerance base fast hclk     stated  18.0 ps, met   18.6 ps at in hold u_ahb_slave.write_lanes[1]$_DFFE_PP_/D from ahb_hsize[2]
    PASS sdc compare riez_rco func fast: 2153 ends within 5 ps of the shift of the reference, and none below its clock's tolerance (core_clk 30 ps, hclk 18 ps)

Worst hand-off slack in ps over both modes, for each kind of port end, and the tolerance that the table
states:

======== ======== ========= ========= ======== ========= ========= ======== =========
revision corner   clock     in setup  in hold  out setup out hold  met      stated
======== ======== ========= ========= ======== ========= ========= ======== =========
base     slow     core_clk  111.5     100.8    146.3     90.3      90.3     30
base     typical  core_clk  207.4     59.2     250.3     56.6      56.6     30
base     fast     core_clk  252.1     36.7     301.5     37.0      36.7     30
base     slow     hclk      548.7     37.4     642.3     127.1     37.4     30
base     typical  hclk      710.5     25.2     825.3     82.1      25.2     25
base     fast     hclk      755.5     18.6     929.9     56.7      18.6     18
eco      slow     core_clk  92.8      100.8    123.8     90.3      90.3     30
eco      typical  core_clk  188.8     59.2     231.8     56.6      56.6     30
eco      fast     core_clk  233.6     36.7     283.0     37.0      36.7     30
eco      slow     hclk      548.7     37.4     642.3     127.1     37.4     30
eco      typical  hclk      671.0     25.2     825.3     82.1      25.2     25
eco      fast     hclk      716.0     18.6     929.9     56.7      18.6     18
======== ======== ========= ========= ======== ========= ========= ======== =========

Every worst end is a hold check, which the period does not move, so the two revisions meet the same
tolerance. Before this change the comparison asked only for 0 ps at every row. Against the 30 ps of
the notes, 36 hclk input holds miss at the fast corner (21 on ahb_hwdata, 9 on ahb_haddr, 2 each on
ahb_hsize and ahb_hresetn, 1 on ahb_hwrite, 1 on scan_in[15]) and 11 at the typical corner. Every
core_clk end keeps at least 36.7 ps.

Cause
-----

The short AHB-Lite input paths reach the AHB slave's registers through the input buffer and one gate.
The flow repairs hold to a margin of 12 ps against the committed constraints, which count from the
reference register's early arrival, and these paths ended at 13.5 ps there on sign-off's extraction, 18.6 ps against the mean.
The worst one at the fast corner, with the hand-off constraints::

                74.9   74.9 ^ input external delay
   0.6    6.4    0.5   75.4 ^ ahb_hsize[2] (in)
   1.1    6.5   12.1   87.5 ^ input10060/Y (BUFx2_ASAP7_75t_R)
   0.6    5.7   10.0   97.5 ^ _44501_/Y (OR3x1_ASAP7_75t_R)
          7.2    0.4   78.3 ^ u_ahb_slave.write_lanes[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                 8.0   86.3   clock uncertainty
                -7.3   78.9   library hold time
                       18.6   slack (MET)

The fix at the cause is hold padding on these inputs, to 30 ps against the mean at every corner, which
is 24.9 ps against the committed constraints at the fast corner (the hclk gap there is 5.1 ps). It can't be
made in the base or the ECO revision, whose layouts are released, so the table states 25 ps (typical)
and 18 ps (fast) for hclk there, with the reason, and the integration notes give the rule and the table.

Bad cases
---------

``make handoff-sdc-compare-bad`` at commit 573b528 failed both of its cases, as it must. The arrival
table with the top's slow core_clk arrival 101.5 ps early failed as before, now also on tolerance (the
rec_data input holds fall to -0.7 ps). The new case, a tolerance table that states 30 ps for hclk at
the base's fast corner, failed on the tolerance alone::

    MISS in hold u_ahb_slave.write_lanes[1]$_DFFE_PP_/D (from ahb_hsize[2], hclk): hand-off slack 18.6 ps, below the tolerance of 30 ps
    FAIL sdc compare riez_rco func fast: 36 misses at 36 of 2153 ends (off the shift of the reference by more than 5 ps, or below the stated tolerance with the hand-off constraints)
    handoff-sdc-compare-bad: the tolerance case failed on the tolerance

By hand on the logs of this run, the check also failed for a revision without rows (``launch``), for a
table without the base's fast hclk row, for an unread tolerance, a wrong header, a repeated row and a
missing table.

What was not run
----------------

The launch revision was not built at this commit, so it had no rows. Its rows and its comparison are in
the run record "Release 1.1". The hold padding on the AHB-Lite inputs was not tried. ``make signoff`` was not run again, since
no layout, constraint or flow script changed.
