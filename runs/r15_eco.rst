.. ===========================================================================
.. r15_eco.rst : the ECO of release 1.1 on both routed 1.0 layouts
.. ===========================================================================

=====================================================
R15 ECO of the push-serial fix on both 1.0 layouts
=====================================================

1. Runs
=======

Release 1.0 of both outlines was rebuilt from ``rtl/release_1_0.patch``
with the flow of release 1.0. Its figures equal R13's (revision A routed at
60.08%, largest logic band 60.6%), so the start layouts are release 1.0's.
The ECO stage (``make eco ECO=1``, with ``REVISION=b`` for B) was then
tried on revision A seven times, each trial reading the cause of the one
before, and then run on revision B. Each run took about two minutes.

==========  ===============================  ======  ===========  =========  ===========  =====================
Trial       Change                           Gates   Overflow     Router     Setup        Result
==========  ===============================  ======  ===========  =========  ===========  =====================
1           OpenROAD incremental routing     3,923   17,900       68,832     -341 ps      failed
2           Patch placed at its loads        3,923   123,782      not run    -840 ps      failed
3           laypnr's follow_edits            3,893   112,063      93,656     -299 ps      failed
4           Taps from the nearest buffer     3,893   112,063      127,967    -282 ps      failed
5           One compare through a select     3,149   12, then 0   0          +7.6 ps      closed, see below
B           Trial 5 on revision B            3,149   3, then 0    0          +2.8 ps      closed, see below
6           Flow's barred cells, no SLVT     3,149   12, then 0   0          -38.4 ps     failed
7           SLVT allowed, 10 ps margin       3,149   12, then 0   0          +16.2 ps     closed (A and B)
==========  ===============================  ======  ===========  =========  ===========  =====================

Overflow is the global router's after placement of the patch, router
violations are those that detailed routing left, and setup is the flow's
own at SS after detailed routing (trials 1 and 2: after global routing).

Trials 1 and 2 started from the RTL of the first fix, which compared the
trained line in every stack entry, and an OpenROAD incremental global route
on the loaded 1.0 database. Trial 1 placed the patch at the mean of all its
pins; the worst path ran from ``ws_tgt_set`` to the write-back registers
(-142 ps at placement). The pop path was then moved to the register copy
of the top line. Trials 3 and 4 used laypnr's follow_edits and still left
12% of the die over capacity, up to 816% near (205.2, 100.3) um. The patch's
nets summed to 297 mm of half-perimeter, against 815 mm of wire in the whole
1.0 layout: each entry's compare had to reach all 42 bits of its line, which
release 1.0's placement keeps in bit slices across the stack area. Trial 5
changed the RTL (commit b556707) to compare once per thread, through a
select of the line at the link's position, whose bits lie in the same
slices, and placed each gate first at its loads and then between its pins.
It closed with no overflow and no router violation.

Trial 5's repair ran without the flow's list of barred cells, which the
flow's steps set themselves, so it took weak cells (140 HB1xp67, 122
NOR2xp33) and SLVT gates; sign-off was not affected, but the layouts broke
the flow's own rules, and revision B's final report read -1.0 ps where the
repair had aimed at 0. That was seen in the first whole release run
(R16, commit 3860bc4), whose flow check failed on revision B. Trial 6 set
the barred list including SLVT, and the select of the line by the link
then missed by 49 ps (``ws_link`` to a status clock gate). Trial 7 (commit
5e01e08) allows SLVT in the ECO's repair, as in the clock tree step, and
aims 10 ps past the period: the final reports read +14.3 ps on revision A
and +11.9 ps on revision B, with no weak cell.

2. Patch
========

The patch script found 588 changed endpoints in both outlines: the index,
stale, target set and way and clock-enable pins of the 32 stack entries and
the write-back registers of both stacks. The figures below are from the
ECO's cell record, the frozen check of sign-off and the flow's final report.

===================================  ================  ================
Figure                               Revision A        Revision B
===================================  ================  ================
Patch gates added                    3,149             3,149
Repair buffers added (trial 7)       447               516
1.0 gates removed (swept)            1,810             1,800
1.0 cells resized or moved           0                 0
Nets rerouted                        see R16           see R16
Router violations after the ECO      0                 0
Flow setup, hold (trial 7)           +14.3, +3.9 ps    +11.9, +7.6 ps
===================================  ================  ================

The picture ``doc/eco_patch.png`` (``make eco-picture``) shows the cells
east of x = 150 um of both outlines: the select and compare gates spread
over the line bit slices, and the entries' update logic where the swept
gates stood.

3. Checks on the ECO layouts
============================

These checks ran on trial 5's layouts. On revision A, sign-off's slack,
electrical and clock checks passed (setup at SS +11.2 ps, hold at FF +1.6
ps on ``axi_rst_n`` to its synchronizer, as in release 1.0), the views
check passed on all six models
(largest difference 0.8 ps), and the equivalence of the final netlist with
release 1.1's RTL was proved (``EQUIVALENT (exit 0)``). The clock trees
moved by at most 0.5 ps (clk skew at SS 27.8 to 28.3 ps, insertion 264.7 to
265.2 ps, ``axi_clk`` offset 7.0 to 6.5 ps). No pin or die edge moved, the
scan chains equal release 1.0's, and the east band rose from 50.1% to 52.0%
of cell density. The alias run passed on both outlines' 1.1 netlists and
failed on both 1.0 netlists with the line of R14.

Runs of sign-off with ``--record`` on trial 5's layouts, limited to the
checks that give the recorded figures (bench, size, placement, routing,
slack, power, exceptions, constrained), wrote ``runs/signoff.csv`` for both
new names. Trial 7's figures were compared with that record in R16.

4. Not met
==========

The proof of release 1.1's netlist against release 1.0's RTL, which should
show the patch in the layout by failing, ended ``INCONCLUSIVE (exit 2)``
twice (909 s and 867 s of its 1,200 s budget, with the hints of either
synthesis). Its report lists 588 compare points as not decided, exactly the
patch's changed endpoints, and no counterexample, since the case needs a
long run from reset. ``make equiv-1.0`` therefore fails, and the
alias run on both releases' netlists stands in for it.
