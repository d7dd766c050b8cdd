.. ===========================================================================
.. r07_full_signoff.rst : full sign-off of revision A from a clean checkout
.. ===========================================================================

==============================================
R07 Full sign-off from a clean checkout
==============================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 03e886d, on 8 pinned
threads for the flow and 4 jobs for the sign-off command. It rebuilt
synthesis, floorplan, placement, clock trees, routing and GDS, ran the
whole sign-off, every mode at every corner, and then the project's own
checks. The run took 1 hour 32 minutes, of which the flow took 5. The flow
inputs of this commit are those of R06, and the rebuilt layout gave the same
flow check figures (+29.7 ps setup, +4.9 ps hold), so R06's clock, SLVT and
utilization figures hold for it.

2. Sign-off
===========

The command ended in ``SIGNOFF FAIL``: 26 checks passed, one failed, one
stood open under its pending row, and six did not apply. Its lines for the
two are below::

    OPEN  mutants      1 of 2 items passed, 5040 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    FAIL  record
            run error runs/signoff.csv has no row for marjoram_ipf: run once with --record, and commit it

The control draw was that of the bench at this commit. The bench of commit
c3f7fa3 catches 19 of 20 and 28 of 30 in sign-off's mutant check, and the
row was then removed. The record of sign-off's main figures is new in this
version of the command, and is written by the next full run with
``--record``. The lock check did not apply, because the clean checkout has
no locked limits beside it; in the working checkout it passes.

The worst slacks, on extracted wires with 5% derates and the uncertainties,
are listed below.

=======  ======  ============  ===========
Mode     Corner  Setup slack   Hold slack
=======  ======  ============  ===========
func     SS      +37.4 ps      +33.3 ps
func     TT      +204.1 ps     +15.7 ps
func     FF      +244.8 ps     +4.5 ps
shift    SS      +3,815 ps     +33.3 ps
shift    TT      +3,922 ps     +15.7 ps
shift    FF      +3,981 ps     +4.5 ps
=======  ======  ============  ===========

The other figures of the passing checks are these:

* IR drop 1.237% on VDD (8.66 mV) and 1.235% on VSS against 2.5%, with the
  chip grid's feed points at the 234 VDD and 243 VSS crossings.
* DRC with no violation in 258 rules. The deck ran on 107 of the die's 532
  windows, which the command draws, and 53,895 markers in 14 rules that
  stock blocks break too were not judged.
* LVS with no short and no open among 94,407 nets, and every port labelled.
* The gate-level simulation of the bench (24 items), sign-off's own
  equivalence and register comparison with the RTL, crossings, clocks,
  electrical limits, constraints and exceptions, all passed.

3. Own checks
=============

The own checks ran after the command on the same layout. Their results are
listed below.

====================  ==========================================================
Check                 Result
====================  ==========================================================
Flow check            PASS, +29.7 ps setup, +4.9 ps hold, no router violation
Supply feed points    PASS, 234 VDD and 243 VSS points match the M7 straps
Equivalence           FAIL, the netlist refused: the job of this commit read no SLVT view
Clock report          PASS, as in R06
SLVT share            PASS, 2.4% of cells
Floorplan             PASS on the routed layout
Scan chains           PASS
Scan flush            PASS, 20,904 bits through 16 chains, no mismatch
Four-state runs       PASS, runs reset and axi
====================  ==========================================================

The equivalence job was fixed in commit 22970ec, which reads the SLVT views
and names the reference's flops after the netlist's, and proved this
layout's netlist equal to the RTL in 75 s (R06).
