.. ===========================================================================
.. r10_two_outlines.rst : revision A at 1.40:1 and revision B
.. ===========================================================================

=====================================
R10 Revision A at 1.40:1, revision B
=====================================

1. Run
======

The RTL with the round-robin pointers sized to their range (commit 4563e14)
was taken to GDS in both outlines with ``make final`` and ``make final
REVISION=b`` on 8 pinned threads, last with the flow of commit 824d01b.
Revision A takes 4 minutes from synthesis, and revision B 6 minutes from
the scan netlist. Four builds of revision B came before the last one, and
each failed in a way that the sections below record. The flow gives the
same layout on every rerun at 8 threads, which the unchanged figures of
three reruns of revision A confirm.

2. Revision A at 1.40:1
=======================

The die is drawn around the core that 60% needs, at 1.40:1, in place of the
1.46:1 die of R06 whose height the target column set. The new RTL has 565
cells fewer than that of R06, so the die is slightly smaller as well.

=====================================  ====================  ====================
Figure                                 R06                   R10
=====================================  ====================  ====================
Synthesized cells                      77,120                76,555
Die (um)                               272.160 x 186.300     265.842 x 190.350
Aspect ratio                           1.461                 1.397
Die area (um2)                         50,703                50,603
Utilization, routed                    59.9%                 60.1%
Setup at SS, flow                      +29.7 ps              +22.9 ps
Hold, flow                             +4.9 ps               +3.9 ps
Largest band density                   not measured          60.6% (target channel)
=====================================  ====================  ====================

The floorplan check now holds the aspect ratio to 1.40 within 0.01. On
``tests/cases/floorplan_aspect_bad.def``, an empty die of the old outline,
it fails with ``MISS aspect 1.461, not 1.40 within 0.01`` among the misses
of the empty die.

3. Revision B
=============

Revision B is laid out from revision A's scan netlist: the synthesized
netlist with the scan flops and the chains that revision A's placement
drew, written before any layout buffering or resizing. The four failed
builds are listed below.

The first build stitched its chains afresh. The stitch step took a netlist
as stitched when ``scan_in[0]`` drove a scan input, but timing-driven
global placement had put a buffer on that net, so the step drew new chains
from revision B's placement::

    Scan chains: stitched, 1217 1217 1217 1217 1217 1217 1217 1218 ...

A netlist now counts as stitched unless a scan flop's SI still takes its
own QN, as the swap leaves it, and the chains are traced through buffers.
The next build kept revision A's chains (``Scan chains: kept from the
netlist``) and the chain reference of the scan check passed.

That build failed the flow check with 56 unconstrained endpoints, all of
them register inputs that synthesis ties low::

    Final check: unconstrained_endpoints 56
    Unconstrained endpoint u_counters.increment_held[10]$_DFF_P_/D
    Unconstrained endpoint u_table_ctrl.assembly_link[16]$_DFF_P_/D

Synthesis drives them and the 16 ``scan_out`` ports from one tie cell. The
stitch step deleted the tie cell of each scan output, which was harmless in
revision A's flow, where the floorplan step gives every load its own tie
first, and left those inputs undriven in the scan netlist. A tie cell is
now removed only when no load is left on it, and the scan netlist step
fails on any net with loads and no driver.

The third build failed sign-off's frozen check on the scan netlist::

    FAIL  frozen       0 of 1 items passed, 157 s
            fail logic: 4567 changes: g_commit[0].g_active.u_call_stack.g_entry[0].tgt_set[0]
            (its logic differs from remap15827.Y on), ...

Timing repair rebuilt 660 cones of logic after the clock tree and 443 after
global routing. For revision B, whose netlist is frozen, repair is now told
to keep the netlist's logic, so that it only sizes and buffers. Sign-off's
frozen check then passed.

The fourth build missed the offset of the two clock trees in the own clock
report::

    axi_clk mean against clk mean          23.1 ps   target    20 ps   MISS

The chain that delays ``axi_clk`` had grown to 12 buffers. A buffer moves
the two clocks about 14.5 ps apart at SS and 8.8 ps at FF, so no count
balances both corners. Eleven left them 0.6 ps apart at SS and 14.2 ps at
FF on the placement estimate, and twelve 13.9 ps and 5.4 ps, a gain of
0.3 ps at the worse corner. Routing then made the chain slower at SS than
estimated, by 9 ps here and by 2 ps in revision A. A buffer that brings the
worse corner less than 2 ps closer is now taken out again, and the eleven
buffers of the last build leave the routed clocks 8.1 ps apart at SS and
8.9 ps at FF. Revision A keeps its nine (5.2 ps and 7.2 ps estimated).

4. Results
==========

The figures of the two outlines at the end of this run are listed below.
Slacks are the flow's own on extracted wires. Clock figures are the own
clock report's at SS, and band densities the band density check's.

=====================================  ==============  ==============
Figure                                 Revision A      Revision B
=====================================  ==============  ==============
Die (um)                               265.842         242.190
Die area (um2)                         50,603          46,101
Utilization, routed                    60.1%           65.5%
Setup at SS, flow                      +22.9 ps        +12.3 ps
Hold, flow                             +3.9 ps         +5.1 ps
Clock skew within ``clk``              27.8 ps         26.0 ps
Largest insertion delay                264.7 ps        261.8 ps
``axi_clk`` against ``clk``            7.0 ps          8.1 ps
Largest logic band density             60.6%           63.9%
SLVT share of cells                    2.2%            1.6%
Router violations, overflow            0, 0            0, 0
Pin comparison                                         zero moves
=====================================  ==============  ==============

Both final netlists prove equal to the RTL with every RTL x held to each of
its values, and revision B's chains equal revision A's flop by flop.
