.. ===========================================================================
.. r06_clock_tree_and_die.rst : SLVT clock trees and the die at freeze
.. ===========================================================================

==========================================
R06 SLVT clock trees and the die at freeze
==========================================

1. Run
======

The RTL of commit 91ff5da, unchanged since, was taken to GDS with ``make
final`` on 8 pinned threads at commit 42a193c. Three trials on 4 threads came
before it, each a full flow from synthesis in about 5 minutes, and the flow
gave the same figures on 4 and on 8 threads. The own clock report, the SLVT
share, the utilization script and the flow check ran on each result, and
sign-off's ``structure``, ``rtl``, ``slack``, ``electrical`` and ``clocks``
checks on the last.

2. Insertion delay
==================

R05's routed tree of LVT buffers reached 312.4 ps at SS against the 300 ps
target. The path to its latest register ran through ten stages of about
40 ps each: the input's driver, the root, three trunk levels, a leaf buffer
that drives one clock gate, the gate, and two levels of the gated branch.
Those lines of the report are below::

    ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)                       51.3   71.3
    ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)                  43.5  114.8
    ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)                  33.3  148.1
    ^ clkbuf_4_1__f_clk/Y (BUFx24_ASAP7_75t_L)                  34.0  182.2
    ^ clkbuf_leaf_32_clk/Y (BUFx24_ASAP7_75t_L)                 44.3  226.5
    ^ u_target_table.u_data_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L) 24.6  251.1
    ^ clkbuf_0__020179_/Y (BUFx24_ASAP7_75t_L)                  37.9  288.9
    ^ clkbuf_leaf_0__020179_/Y (BUFx12f_ASAP7_75t_L)            44.3  333.2

The depth is that of the gated branches, which every other branch is
balanced to, so the cells' own delay had to come down. The tree is now built
from the SLVT versions of the same buffers, and the clock gates take the x4
SLVT gate. The chain that delays ``axi_clk`` to ``clk`` stayed LVT in the
first trial, and the two clocks then stood 24.3 ps apart at SS (9.6 ps at FF)
after the tree, since LVT buffers slow down more from FF to SS than the SLVT
tree does. The chain is SLVT as well since the second trial. SLVT is barred
from every other step, so that only the trees use it.

3. Die
======

The plan counts clock cells and repair in the utilization. R05's routed
layout read 61.3% in a die that had been sized for the placed cells, with a
growth of 1.09 over the scan netlist. The die is now sized for the routed
growth, which the trials measured as below.

=====  ===========  ==========================  ===========  ==================
Trial  Growth used  Die (um)                    Routed util  Routed growth
=====  ===========  ==========================  ===========  ==================
R05    1.09         265.032 x 186.300           61.34%       1.139
a      1.14         270.972 x 186.300           60.47%       1.158
b      1.16         273.348 x 186.300           59.39%       1.137
R06    1.15         272.160 x 186.300           59.88%       1.146
=====  ===========  ==========================  ===========  ==================

The growth varies by about 2% between builds with repair, so 1.15 is kept.
The die of R06 is 272.160 x 186.300 um (50,703 um2, 1.46:1), with the
placed design at 58.1% before the tree and 59.9% routed. Revision B's east
edge for 66% moves to 247.968 um. The wider die adds one VSS strap, and the
sign-off feed points are now generated from the layout's M7 straps.

4. Results
==========

The figures of each build are listed below. Slacks are the flow's own, on
extracted wires, and the clock figures are those of the own clock report at
SS.

======================  ==========  ==========  ==========  ==========
Figure                  R05         Trial a     Trial b     R06
======================  ==========  ==========  ==========  ==========
Setup, flow             +16.9 ps    +7.7 ps     +9.3 ps     +29.7 ps
Hold, flow              +4.3 ps     +5.2 ps     +5.5 ps     +4.9 ps
``clk`` insertion       312.4 ps    272.5 ps    270.3 ps    271.3 ps
``clk`` skew            26.2 ps     25.2 ps     27.3 ps     24.9 ps
``axi_clk`` to ``clk``  6.8 ps      17.5 ps     15.3 ps     9.3 ps
SLVT share              0%          2.3%        1.8%        2.4%
Cells, routed           not read    93,412      91,078      91,746
======================  ==========  ==========  ==========  ==========

A trial on the die of R05 with both SLVT changes read 263.8 ps of insertion,
11.7 ps between the clocks and +20.0 ps of setup. At FF the insertion of
R06 is 188.1 ps, its skew 19.8 ps and the clocks 11.8 ps apart. Every
figure of the clock report is met in R06, and the flow check passed with no
unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply, unrouted net or router violation.

5. Sign-off
===========

Sign-off's ``structure`` check passed with the 45 unused interface bits
listed. Its ``rtl`` check compared every register of the netlist with the
RTL and passed (scan held off, scan outputs not compared), so the pending row
left from R04 was removed::

    FAIL  rtl          6 of 7 items passed, 685 s
            fail pending/registers: nothing fails under the pending row marjoram_ipf:rtl:registers: remove the row

The full sign-off of this layout is run R07.
