.. ===========================================================================
.. r16_release_1_1.rst : release 1.1, make signoff with --release
.. ===========================================================================

=========================================
R16 Release 1.1 from a clean checkout
=========================================

1. Run
======

``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean checkout of commit
5e01e08, with an empty build folder, from 21:49 to 22:50 (1 hour 1 minute). It rebuilt release
1.0 of revision A from release 1.0's RTL and then its ECO, ran the sign-off
command with ``--release`` on ``marjoram_ipf_eco`` on cores 8-14 while
revision B's release 1.0 and its ECO were built and ``marjoram_ipf_b_eco``
was signed off on cores 0-7, both at four jobs, and then ran every own check
of both outlines, the pin comparison of release 1.1 and the four-state runs.
The recipe ended with exit status 0.

Two earlier whole runs failed. The run of 6ee81e8 was stopped after the
frozen check had failed on both outlines (an exception ``eco_*`` that
matched no change). The run of 3860bc4 ended with both sign-offs failing
only their faults check, whose item the configurations named
``bench:test=alias`` where the check prints ``run/test=alias``, and with
revision B's flow check failing on its final report's setup slack of
-1.0 ps; the ECO's repair had also used cells that the flow bars (run R15,
trial 5). Commit 5e01e08 fixed all three.

2. Sign-off
===========

Both configurations ended in ``SIGNOFF PASS`` with the release bars, 31
checks passed and nothing left unrun::

    SIGNOFF PASS marjoram_ipf_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS marjoram_ipf_b_eco: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check held ports, pins, pin order, outline, placement and clock
tree of each outline's 1.0 layout, with the swept gates as its only
exceptions. The faults check planted release 1.0's link match, and the
bench's alias run caught it. The record check found every figure within 2%
of the record written in R15. The main figures are listed below beside
release 1.0's (R13).

=====================================  ==============  ==============  ==============  ==============
Figure                                 A 1.0 (R13)     A 1.1           B 1.0 (R13)     B 1.1
=====================================  ==============  ==============  ==============  ==============
Setup at SS (e)                        +27.7 ps        +20.2 ps        +21.9 ps        +17.8 ps
Hold at SS, FF (e)                     +30.6, +1.6 ps  +30.6, +1.6 ps  +29.5, +6.4 ps  +29.5, +6.0 ps
Static IR drop, worst rail (e)         1.44%           1.44%           1.40%           1.40%
Power in the workload, TT (e)          144.9 mW        145.1 mW        144.7 mW        144.9 mW
Cell area                              14,584 um2      14,781 um2      14,372 um2      14,568 um2
Utilization (sign-off)                 n/a             60.2%           n/a             65.7%
Wire length                            815,539 um      848,964 um      853,282 um      890,610 um
Cells added, removed (frozen)          n/a             3,592, 1,810    n/a             3,659, 1,800
Cells resized, moved (frozen)          n/a             0, 0            n/a             0, 0
Nets rerouted (frozen)                 n/a             8,650           n/a             8,740
DRC windows drawn, violations          108 of 540, 0   108 of 540, 0   100 of 500, 0   100 of 500, 0
Mutants caught                         28/30, 19/20    28/30, 19/20    28/30, 19/20    28/30, 19/20
Line, branch coverage                  99.7%, 99.0%    99.7%, 99.2%    99.7%, 99.0%    99.7%, 99.2%
=====================================  ==============  ==============  ==============  ==============

The rerouted nets are 8.9% of revision A's 97,157 nets and 9.2% of revision
B's 94,981. Wire length grew by 4.1% and 4.4%. The worst hold path at FF is
still ``axi_rst_n`` to the first stage of its synchronizer, untouched by the
ECO. The bench ran twelve runs, the alias run among them.

3. Own checks
=============

Every own check of both outlines passed. The lines below are from the
recipe's log; the clock figures are at SS, with release 1.0's in brackets.

=====================================  =====================  =====================
Check                                  Revision A             Revision B
=====================================  =====================  =====================
Flow check (final report setup, hold)  PASS                   PASS
Supply feed points                     234 a rail, PASS       216 a rail, PASS
Equivalence with release 1.1's RTL     EQUIVALENT (exit 0)    EQUIVALENT (exit 0)
Clock skew, insertion at SS            28.3 (27.8), 265.1 ps  27.2 (27.5), 264.5 ps
``axi_clk`` against ``clk``, SS, FF    6.5, 8.0 ps            10.5, 8.7 ps
Clock comparison with release 1.0      within 1.0 ps, PASS    within 1.0 ps, PASS
SLVT share                             4.5% (2.2%)            4.0% (1.6%)
Floorplan check, utilization           PASS, 60.49%           PASS, 66.03%
Scan check against A's 1.0 chains      PASS                   PASS
Largest logic band density             60.6% (target chan.)   64.9% (target chan.)
Scan flush                             20,874 bits            20,874 bits
Views check, 48 timing figures         PASS, within 1.1 ps    PASS
Frozen table against the ECO record    3,596 added, 1,810     3,665 added, 1,800
                                       removed, PASS          removed, PASS
Pins and die against release 1.0       PASS, no move          PASS, no move
Alias run, 1.1 and 1.0 netlists        passes, fails: PASS    passes, fails: PASS
=====================================  =====================  =====================

The pin comparison of release 1.1's outlines passed (``PIN COMPARE PASS:
141 west, 96 north, 97 east, 150 south``), and so did both four-state runs.
The SLVT share grew because the ECO's repair may use SLVT (run R15, trial
7). Revision B's target channel rose from 64.1% to 64.9% of cell density,
close to the 65% limit, with the repair buffers of the broadcast nets that
cross it. The ECO picture drawn from this run's layouts equals
``doc/eco_patch.png``.

4. Not run or not met
=====================

The proof of release 1.1's netlists against release 1.0's RTL (``make
equiv-1.0 ECO=1``) is not part of the recipe: it ended inconclusive in R15,
and the alias run on both releases' netlists stands in for it. The 1.0
sign-off configurations were not run whole at this commit. Their function
checks (lock, design, the eleven bench runs of release 1.0 and coverage)
passed on the working tree of commit 6ee81e8, whose release 1.0 RTL and bench are those of 5e01e08; the whole run of R13 at
a26173a is their last recorded pass. ``make ci`` (``.ci/run``) passed on a
clean checkout of commit eea9940, which adds only records and documents to
5e01e08, with an empty home folder, in 1,076 s: sign-off's lock, design,
bench, coverage and mutant checks of release 1.1, both outlines' 1.0 flows
with their checks, and both ECOs with the flow check, equivalence, frozen
table, clock and pin comparison with release 1.0, scan and band density
checks, then the pin comparison of both releases.
