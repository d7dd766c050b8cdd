.. ===========================================================================
.. r19_release_1_2.rst : release 1.2, spare cells on both outlines
.. ===========================================================================

=====================================================
R19 Release 1.2: spare cells on both outlines
=====================================================

1. Cause
========

Neither 1.1 layout held a spare cell, so once the base masks are made no
fix could be made in metal alone. Release 1.2 adds spare clusters to both
routed 1.1 layouts as a placement change (specification, section 10), with
every 1.1 cell, pin, clock wire and the function kept. Run R19 is ``make
signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit
a159584, which rebuilds releases 1.0, 1.1 and 1.2 of both outlines and
signs off all six configurations.

2. Spare stage
==============

``flow/spares.tcl`` starts from release 1.1's ``6_final.odb``, records
every cell, removes the fill and finds the cluster centres greedily on a
3 um grid of row places clear of the macro halos and the keep-out (2,800
candidates in revision A, 2,304 in revision B). The passes and the clusters
chosen by the end of each are listed below.

==================================================  ==========  ==========
Pass                                                A           B
==================================================  ==========  ==========
Cells within 6 um of the east edge                  5           7
Cells of a band with no room (B's target channel)   n/a         23
Every other cell, within 24 um                      68          62
Registers of the dense units, within 16 um          107         91
==================================================  ==========  ==========

In revision B, 85 bins of the dense units' registers, in the target
channel, stay beyond 16 um of any centre outside it. Each cluster's cells
start on two rows at its centre, every 1.1 cell is held firm, and the
router's incremental session places them and routes the 214 and 182 tie
nets, with no router violation
(``Spare check: router_violations 0``). The fill is then placed again. The
stage stops on any 1.1 cell moved, resized or removed, and on any router
violation. It takes about 30 seconds an outline, and the final report and
GDS merge another minute.

Two faults of the first stage were found before this run. The tie nets
first had their tie cell's name, which the netlist reader of sign-off
refuses (a cell and a signal of one name), so they are now
``spare_c<N>_low<i>``. The first placement used one row a cluster and a
23 um radius, and gave 230 clusters in revision A (3.4% of cells); two rows
a cluster, a pass that counts cells already covered, and the radii above
brought it to 107.

3. Spare targets
================

The spare check (``make spare-check``) measured the figures of section
10.3 of the specification on both outlines.

=============================================  ============  =================  =================
Target                                         Limit         Revision A         Revision B
=============================================  ============  =================  =================
Spares, share of release 1.1's final cells     1% to 2%      1,391 (1.48%)      1,183 (1.28%)
Ties, largest tie fanout                       16            214, 16            182, 16
Worst distance to each combinational kind      30 um         27.3 um            27.2 um
Worst distance in B's target channel           30 um         n/a                35.7 um (plan 40)
Worst distance to a spare flop                 60 um         27.4 um            37.5 um
Clusters by band, west to east                 one or more   11, 26, 25, 10,    10, 28, 24, 0,
                                                             35                 29
Clusters at the east edge (within 8 um)        one or more   6                  7
Mean distance, dense units against the rest    smaller       7.12, 8.79 um      8.30, 10.60 um
Densest logic band with the spares             65%           61.6%              64.9%
Spares in the keep-out or a macro halo         none          none               none
=============================================  ============  =================  =================

The band densities of revision B with the spares are 55.0, 64.4, 62.1,
64.9 and 63.4% from west to east, against 54.6, 63.4, 61.5, 64.9 and
62.8% in release 1.1.

Revision B's target channel misses the 30 um target: between 3,008 and
3,591 of its cells lie beyond 30 um of a spare of a kind, at most 35.7 um
(AO22, at ``g_commit[1].g_active.u_tracker.g_entry[4].tgt_set[3]``). The
check holds them to the plan's 40 um and prints their count. The check was
seen to fail on release 1.1's layouts (no spares), and on revision A's
layout with the east band's spares removed (``make spare-check-bad``, 14
misses: the share at 0.99%, the east band's cells up to 94.1 um from a
spare, no cluster in the east band or at the east edge).

4. Frozen layout and goals
==========================

The frozen table keeps ports, pins, pin order, outline, placement, clock
tree and netlist against release 1.1's final DEF, with ``spare_*``
excepted. Sign-off does not count the replaced fill under the netlist or
the placement, so ``netlist`` is kept, not ``logic``. It notes that the
exception allows 1,605 and 1,365 changes to the netlist and 107 and 91 to
the clock tree (the spare flops). The goals and their figures are listed
below.

===================  =====================  ==========  ==========
Figure               Goal, A / B            A           B
===================  =====================  ==========  ==========
``cells_moved``      0                      0           0
``cells_resized``    0                      0           0
``cells_removed``    0                      0           0
``cells_added``      1,605 / 1,365          1,605       1,365
``nets_rerouted``    343 / 292              315         272
===================  =====================  ==========  ==========

The cells added are the plan's spares and ties exactly. The ceiling on
rerouted nets is the tie nets (214, 182) and 0.6 neighbours for each that
the router may move, set after revision A's first run moved 101 (0.47 a tie
net). Revision B moved 90 (0.49).

The first fault planted (a spare inverter's input joined to an issue
register's output in place of its tie) passed the frozen table, which
attributes the change to the excepted spare, as no 1.1 cell changes a
connection. The spare check catches it (a spare input not on a tie, and a
spare net with a function pin), so it stands as an own-check fault
(``spare_input_on_function_net``, command ``make spare-check``). The fault
for the frozen table ties an issue register's scan enable to the first
cluster's tie net, which the netlist item fails::

    fail netlist: 1 changes: u_issue.event_call_requests[0]$_DFF_P_ (was ... SE=net465_tree_0_673_buffer.Y ...,
    is ... SE=spare_c0_tie0.L ...)

Release 1.1's deliberate test bug (push-serial link match) stays planted
in both 1.2 configurations.

5. Timing, power and drop
=========================

``make slack-compare SPARES=1`` compares sign-off's figures of release 1.2
with release 1.1's from the same run. Every slack is non-negative and
within 2 ps of release 1.1's, which equal R17's.

=============================  =========  =========  =========  =========
Slack (ps)                     A 1.1      A 1.2      B 1.1      B 1.2
=============================  =========  =========  =========  =========
Setup, func, SS                +20.2      +20.2      +17.8      +17.8
Setup, func, TT                +187.6     +187.6     +184.7     +183.5
Setup, func, FF                +249.6     +248.9     +229.3     +228.6
Hold, func, SS                 +30.6      +30.6      +29.5      +29.5
Hold, func, TT                 +12.9      +12.9      +17.1      +17.1
Hold, func, FF                 +1.6       +1.6       +6.0       +6.4
Setup, shift, SS               +3647.9    +3647.9    +3283.6    +3284.8
Setup, shift, TT               +3809.0    +3809.0    +3867.5    +3868.7
Setup, shift, FF               +3900.5    +3900.5    +3946.5    +3946.5
Hold, shift, SS                +30.6      +30.6      +29.5      +29.5
Hold, shift, TT                +12.9      +12.9      +17.1      +17.1
Hold, shift, FF                +1.6       +1.6       +6.0       +6.4
=============================  =========  =========  =========  =========

Power and drop moved as listed below.

=============================  ============  ============  ============  ============
Figure                         A 1.1         A 1.2         B 1.1         B 1.2
=============================  ============  ============  ============  ============
Power in the workload          145.0939 mW   145.0955 mW   144.9174 mW   144.9192 mW
Leakage                        5.37348 mW    5.37366 mW    5.32220 mW    5.32236 mW
Switching                      10.1984 mW    10.1998 mW    10.7275 mW    10.7292 mW
Static drop, worst rail        1.438%        1.438%        1.400%        1.400%
Wire length                    848,964 um    850,136 um    890,610 um    891,691 um
=============================  ============  ============  ============  ============

The largest change is revision B's setup at TT in mode func, -1.2 ps. No
slack moved by more than 2 ps, so no path was traced to a rerouted net.
The spares add 187 nW of leakage in sign-off's power figure in revision A
and 159 nW in revision B (198 and 168 nW by the Liberty views'
state-averaged figures, ``make spare-cost``). The tie nets do not switch,
but the wires that the router moved add 1.4 and 1.7 uW of switching power,
so total power rises by 1.6 and 1.8 uW. The static drop is unchanged, at
1.438% and 1.400%.

6. Function and test
====================

Each 1.2 final netlist is proved equal to release 1.1's RTL (``make equiv
SPARES=1``), with the 107 and 91 spare flops reported as flops of the
netlist only, and register by register (``make equiv-1.0 SPARES=1``),
whose difference proof from release 1.0's RTL again finds the change in a
call-target stack. The alias run passes on the 1.2 netlists and fails on
release 1.0's. The scan flush of all 20,874 bits passes with the spare
flops outside the chains. The scan check now allows a scan flop outside
the chains only if it is a spare with scan enable and scan input tied low,
and was seen to fail on a copy of revision A's layout with one spare flop's
scan enable moved off its tie (``MISS spare flop spare_c0_flop0 has SE not
tied low``). The spares' 6,634 and 5,642 stuck-at fault sites (0.84% and
0.72%) cannot be tested.

7. Release run
==============

``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean checkout of
commit a159584, with ``build`` linked to an empty cache folder, from 04:37
to 06:56, 2 hours 19 minutes, with exit 0. Revision A's lane ran on cores
8 to 14 and revision B's on cores 0 to 7, each sign-off on four jobs, so at
most two ran at once. Peak memory was 43.1 GB, with two sign-offs side by
side. The verdicts are listed below.

=========================  =======  =================================================
Configuration              Checks   Verdict
=========================  =======  =================================================
``marjoram_ipf``           29       ``SIGNOFF PASS`` (--release), release 1.0 of A
``marjoram_ipf_b``         30       ``SIGNOFF PASS`` (--release), release 1.0 of B
``marjoram_ipf_eco``       31       ``SIGNOFF PASS`` (--release), release 1.1 of A
``marjoram_ipf_b_eco``     31       ``SIGNOFF PASS`` (--release), release 1.1 of B
``marjoram_ipf_spares``    31       ``SIGNOFF PASS`` (--release), release 1.2 of A
``marjoram_ipf_b_spares``  31       ``SIGNOFF PASS`` (--release), release 1.2 of B
=========================  =======  =================================================

Every own check of the six builds passed: flow check, feed points,
equivalence, clock report, SLVT share, floorplan, scan and band density
checks, scan flush and views check of each, the frozen table, clock and
pin comparison, alias run and register-by-register proofs of both later
releases, the spare check, its failing copy and the spares' cost, and the
comparison of release 1.2's slack with 1.1's. The pin comparisons of the
three releases and the four-state runs of releases 1.0 and 1.1 passed.
The final DEFs and netlists of releases 1.0 and 1.1 are byte-identical to
R17's, and of the 126 to 131 sign-off figures of each of those four
configurations only the RTL simulation time differs. The 1.2 final DEFs
and netlists are byte-identical to those of the runs that wrote the
record.

8. Not checked
==============

The record rows of the two 1.2 configurations were written by runs of the
checks that give the recorded figures (``--only`` with ``--record``), not
by whole runs. A used spare's connection in a later metal change is not
tried in this release.
