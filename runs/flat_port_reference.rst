Flat timing: one reference for the port budgets, and hold at the slice outputs
==============================================================================

After the second pass both levels passed sign-off, but the flat timing check of the whole hierarchy
missed hold. The top's port budgets were counted from three different registers. Sign-off took the one
nearest the mean of all the top's registers, the flat session took the one nearest the mean of all
59,835 registers (47,000 of them in the slices), and the integration notes told the neighbouring blocks
to clock their registers at the mean arrival of the top's port registers. The slice registers arrive
earlier than the top's, so the flat reference was a slice register about 20 ps before the port
registers at the fast corner, and the input paths into the port skids and launch ports missed hold
against it.

Failing ends before, flat timing of the layout of commit caea995 (functional mode, fast corner)::

    FAIL flat_timing func fast: setup 262.9 ps, hold -11.9 ps
    lch_ready[1] -> g_launch[1].u_port.lch_valid    -11.9 ps
    rec_data[127] -> g_port[1].u_skid.entry_record[1][60]    -7.5 ps

========================================== ======= ===========
Ends failing hold, before                  count   worst (ps)
========================================== ======= ===========
rec_data into the port skids               298     -7.5
lch_ready into the launch ports            5       -11.9
sb_flush                                   1       n/a
slow corner, all classes                   2       -2.5
========================================== ======= ===========

One reference
-------------

The top's constraints now take the reference from a small procedure of their own, sourced with the
sign-off helper. It collects the top's registers that a ``rec_``, ``lch_`` or ``sb_`` port feeds or is
fed by (886 registers; for hclk the 85 AHB registers), measures each one's clock arrival at every
corner of the session with the helper's own measurement, midway between early and late, and picks the
register nearest their mean at every corner. Sign-off, the flat check and the flow read the same
constraints, so all three now count from the figure that the integration notes give. On the caea995
layout the flat check then passed at once (hold +4.6 ps fast and +20.5 ps slow, setup +44.2 ps), and
sign-off's timing group passed with the new constraints, the sdc and clocks checks included.

The first form of the procedure read the registers' arrivals as pin properties, which in the flow's
two-corner sessions give the earliest and the latest arrival over both corners. The reference it chose
there sat off the mean at each single corner, and repair added 1,005 cells (880 hold buffers) and lost
74 ps of setup at the top (sign-off's setup +29.4 ps against +103.6 ps). The form that measures each
corner separately gave 53,929 cells, 47 fewer than before the change.

Hold at the slice outputs
-------------------------

The top rebuilt with the new reference left one flat miss, at the fast corner::

    FAIL flat_timing func fast: setup 222.6 ps, hold -3.1 ps
    u_slice5/u_emitter.out_data[8] -> g_slice[5].u_launch_fifo.tap_data[8]   -3.1 ps

The launch FIFO's tap register is clocked 79 ps after the slice's output register at that corner (367
against 288 ps), and the path is a clock-to-output, an inverter and the slice's output buffer, 65 ps
in all. The top's repair times these ends through the slice's timing view, which gives them about
15 ps more hold than flat timing does. Part of that is the flat check's own pessimism: the flat session
leaves 560 slice output-buffer nets without the top's share of their parasitics, so the output buffers
drive too little load there (see the look-ahead record, "Look-ahead to 1.15 GHz", section Cost and limits).

We kept the clock tree as it is. Moving the top's registers earlier would take the skew out of these
ends, but it moves the port reference with them and takes the same skew from the top-to-slice hold
paths, and the look-ahead shows no setup end that the tree's balance limits at 1.15 GHz. The top's
repair instead pads the ends that slice outputs feed: the flow sets 20 ps more hold uncertainty on the
clock pins of the 551 registers in the fan-out of the slice outputs, in each repair behind the tree
(clock tree, global route and the routed ECO). Only the repair sees that margin; sign-off and the flat
check time the constraints as committed.

Results
-------

Flat timing of the rebuilt top (commit 0595961 and later, unchanged slice), from ``make
check-flat-timing``:

===================== ============= ============= ============= =============
figure                before        reference     + margin      limit
===================== ============= ============= ============= =============
top cells             53,976        53,929        55,642        n/a
func slow setup       +44.2 ps      +44.2 ps      +44.2 ps      0
func slow hold        -2.5 ps       +17.4 ps      +26.5 ps      0
func fast hold        -11.9 ps      -3.1 ps       +11.3 ps      0
failing ends (func)   304           1             0             0
===================== ============= ============= ============= =============

The worst flat setup end (+44.2 ps) lies inside the slice and does not move with the top.

Not checked here: the flat session's annotation gap at the 560 slice output nets is not closed, so
flat hold at the slice-to-top ends stays pessimistic and their setup optimistic (by under a few ps,
since the ends keep over 100 ps of setup). It is listed as a weakness of the flat check in the README.
