.. ===========================================================================
.. r17_release_1_1_1.rst : release 1.1.1, four configurations with --release
.. ===========================================================================

==================================================
R17 Release 1.1.1 from a clean checkout
==================================================

1. Change
=========

Release 1.1.1 changes the repository's form and no layout. Release 1.1
(commit 5e01e08) held release 1.1's RTL, bench and model in ``rtl/``,
``tb/`` and ``model/``, rebuilt release 1.0's RTL from a reverse patch, and
ran release 1.0's configurations on a bench with eleven runs. At commit
5a661f0 those folders and ``design.json`` are release 1.0's as released,
and release 1.1's change is held as three patches in ``eco/``: the RTL
(``ipf_call_stack.v``, ``ipf_table_ctrl.v``, ``marjoram_ipf.v``), the
reference model, and the bench. ``make release-1.1`` applies them to a copy
in ``build/release_1_1``, from which the ECO's synthesis, the 1.1 design
file (``eco/design.json``), the 1.1 configurations' bench, mutants and
coverage, the equivalence proofs of the 1.1 netlists, the alias runs on the
final netlists and the four-state runs of release 1.1 all read. The
deliberate test bug of release 1.1 patches that copy.

The comparison with release 1.0 lists only the ECO's own script, which
release 1.0's flow does not read::

    $ git diff --stat a26173a -- rtl tb model constraints flow design.json
     flow/eco.tcl | 372 +++++++++++++++++++++++++++++++++++++++++++++++++++
     1 file changed, 372 insertions(+)

The 1.0 configurations keep their split into included files. Merged, their
settings equal release 1.0's configurations key for key (compared with
Python's TOML reader for both outlines), and they name ``design.json``
with its twelve bench runs.

The bench patch adds the alias run and changes one existing run. The
sign-off command allows twelve runs at most ("The bench has twelve runs at
most", sign-off help on the function group, section on the design file),
and release 1.0 has twelve, so release 1.1 runs its two random seeds in one
run (``+test=random +seed=1 +next_seed=2``), with a clock reset between
them. Every other run of release 1.0 is unchanged.

Each 1.1 configuration now carries the ECO's targets as goals on the
frozen check's figures. No 1.0 cell may move or change size. The patch
adds 3,149 gates, and its repair may add a fifth as many buffers, so at
most 3,779 cells may be added. The patch's own nets and those at its edges
(3,149 and 2,830), one net for each allowed buffer (630), and two fifths
more for neighbours that the router moves give at most 9,253 rerouted nets.

2. Run
======

``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean checkout of
commit 5a661f0, with an empty build folder, from 23:59 to 01:44 (1 hour 45 minutes). It wrote
release 1.1's sources, built release 1.0 of revision A and its ECO, and then
ran one lane for each outline: revision A's on cores 8-14 and revision B's
on cores 0-7, each with release 1.0's sign-off, then release 1.1's, both at
four jobs, then the own checks of both releases. Revision B's lane first
built its release 1.0 and ECO. The pin comparisons and the four-state runs
of both releases followed. The recipe ended with exit status 0.

At most two sign-offs ran at once. Memory in use, sampled every 20 s,
peaked at 38.6 GB of the machine's 47 GB, with both lanes in sign-off, so
a third sign-off beside them would not fit.

3. Sign-off
===========

All four configurations ended in ``SIGNOFF PASS`` with the release bars::

    SIGNOFF PASS marjoram_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS marjoram_ipf_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS marjoram_ipf_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS marjoram_ipf_b_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0's configurations ran release 1.0's twelve bench runs (the two
random seeds as two runs), and every record figure equalled
``runs/signoff.csv``, as in R13. The 1.1 configurations ran release 1.1's
twelve runs, the alias run among them, and their faults check planted
release 1.0's link match in the copy, which the alias run caught
(``alias case 0: WRITES 45 after the return of B, model 44``). Their frozen
check held ports, pins, pin order, outline, placement and clock tree of
each outline's 1.0 layout. The ECO's goals passed as follows.

=====================  ==========  ===============  ===============
Goal (frozen check)    Bound       Revision A       Revision B
=====================  ==========  ===============  ===============
``cells_moved``        at most 0   0                0
``cells_resized``      at most 0   0                0
``cells_added``        at most     3,592            3,659
                       3,779
``nets_rerouted``      at most     8,650            8,740
                       9,253
=====================  ==========  ===============  ===============

The main figures are listed below. Those of release 1.0 equal R13's and
those of release 1.1 equal R16's.

=====================================  ==============  ==============  ==============  ==============
Figure                                 A 1.0           A 1.1           B 1.0           B 1.1
=====================================  ==============  ==============  ==============  ==============
Setup at SS (e)                        +27.7 ps        +20.2 ps        +21.9 ps        +17.8 ps
Hold at SS, FF (e)                     +30.6, +1.6 ps  +30.6, +1.6 ps  +29.5, +6.4 ps  +29.5, +6.0 ps
Static IR drop, worst rail (e)         1.44%           1.44%           1.40%           1.40%
Power in the workload, TT (e)          144.9 mW        145.1 mW        144.7 mW        144.9 mW
Cell area                              14,584 um2      14,781 um2      14,372 um2      14,568 um2
Wire length                            815,539 um      848,964 um      853,282 um      890,610 um
DRC violations                         0               0               0               0
Mutants caught                         28/30, 19/20    28/30, 19/20    28/30, 19/20    28/30, 19/20
Line, branch coverage                  99.7%, 99.0%    99.7%, 99.2%    99.7%, 99.0%    99.7%, 99.2%
=====================================  ==============  ==============  ==============  ==============

4. Layouts
==========

The synthesized netlists of both releases came out byte-identical to
R16's, so every stage after them was the same. Both 1.1 final DEFs and
netlists are byte-identical to R16's. The GDS files were compared record
by record, leaving out the dates of the library and structure headers, and
are equal. Of the 131 figures that each 1.1 sign-off gave, only the time of
the RTL simulation differs from R16 (5.9 s against 5.8 and 5.2 s). The
SHA-256 sums of the final files are listed below.

======================  ====================================================================
File                    SHA-256
======================  ====================================================================
A 1.0 ``6_final.def``   ``09850332d64140810702fb09c6e16cef220743347c575152cbe9034dd3ad227b``
A 1.1 ``6_final.def``   ``ea7501f44a697c6ef584842ee07d8af91b3984b41adde6f34f00ad33271c7b57``
A 1.1 ``6_final.v``     ``f88471c610ec0d43b91d3192f20268096c9193a977e218ca658fd6826e7480c4``
B 1.0 ``6_final.def``   ``40f2dfdc90ad9d5e74ae0ccf7e3b78cfdd6d10924e7a18aa214adcde37a0b6de``
B 1.1 ``6_final.def``   ``a4e7b38b5ebad2226ba2f063b63bda398c3dd1a8b39789e8bf8158f4ed488162``
B 1.1 ``6_final.v``     ``29b4ec512bcb2f81b10219c8dd4077083f372c86e2601006bd9a8241a04507b7``
======================  ====================================================================

5. Own checks
=============

Every own check of the four builds passed. Figures are at SS.

===================================  ==========  ==========  ==========  ==========
Check                                A 1.0       A 1.1       B 1.0       B 1.1
===================================  ==========  ==========  ==========  ==========
Flow check                           PASS        PASS        PASS        PASS
Supply feed points                   PASS        PASS        PASS        PASS
Equivalence with its release's RTL   exit 0      exit 0      exit 0      exit 0
``clk`` skew                         27.8 ps     28.3 ps     27.5 ps     27.2 ps
SLVT share                           2.2%        4.5%        1.6%        4.0%
Floorplan check, utilization         60.08%      60.49%      65.58%      66.03%
Scan check                           PASS        PASS        PASS        PASS
Target channel density (limit 65%)   60.6%       60.6%       64.1%       64.9%
Scan flush                           20,874      20,874      20,874      20,874
                                     bits        bits        bits        bits
Views check                          PASS        PASS        PASS        PASS
Frozen table against the ECO record  n/a         PASS        n/a         PASS
Clock trees against 1.0 (1 ps)       n/a         PASS        n/a         PASS
Pins and die against 1.0             n/a         PASS        n/a         PASS
Alias run, 1.1 and 1.0 netlists      n/a         PASS        n/a         PASS
===================================  ==========  ==========  ==========  ==========

The equivalence of each 1.1 netlist was proved against the RTL of the copy
that ``eco/`` builds. The pin comparisons of both releases passed
(``PIN COMPARE PASS: 141 west, 96 north, 97 east, 150 south``), and so did
the four-state reset and register runs of both releases' benches.

6. Not run or not met
=====================

The proof of release 1.1's netlists against release 1.0's RTL (``make
equiv-1.0 ECO=1``) is not part of the recipe. It ended inconclusive in
R15, with the 588 changed endpoints undecided, and the alias run on both
releases' netlists stands in for it. The comparison of the merged 1.0
configurations with release 1.0's and of the final files with R16's were
made for this record and are not checks of the project.

``make ci`` (``.ci/run``) passed on a clean checkout of commit 35d43d6,
which adds only this record and documents to 5a661f0, with an empty home
folder, in 1,007 s: sign-off's lock, design, bench, coverage and mutant
checks of release 1.0 and then of release 1.1, beside both outlines' 1.0
flows with their checks, both ECOs with theirs, and the pin comparisons of
both releases.
