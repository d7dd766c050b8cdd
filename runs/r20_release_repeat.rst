.. ===========================================================================
.. r20_release_repeat.rst : release run of release 1.2 repeated on a new machine
.. ===========================================================================

=======================================================
R20 Release 1.2 rebuilt and signed off on a new machine
=======================================================

1. Cause
========

The machine of run R19 was replaced, and with it every build and report of
that run. Run R20 rebuilds the three releases of both outlines on the new
machine from committed files alone, to show that they repeat there, and
keeps short excerpts of the sign-off reports of release 1.2, which R19's
record lacks.

It is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of
commit 5d8083b, with ``build`` linked to an empty cache folder, from 07:39
to 09:56 on 2026-12-23, 2 hours 17 minutes, with exit 0. Commit 5d8083b
differs from R19's commit a159584 only in documents, run records and a
Makefile comment. Revision A's lane ran on cores 8 to 14 and revision B's
on cores 0 to 7, so at most two sign-offs ran at once. Peak memory in use
was 43.1 GB, sampled every 20 seconds.

2. Verdicts
===========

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

No own check printed a failure. The spare check passed on both 1.2
layouts and failed, as it must, on their copies without the east band's
spares. The slack comparison of 1.2 against 1.1 passed on both outlines,
the pin comparisons of the three releases passed with zero moves, and the
four-state runs of releases 1.0 and 1.1 passed.

3. Against R19
==============

Each of the 25 recorded figures of the 1.0 and 1.2 configurations equals
``runs/signoff.csv`` to the record's six digits. The 1.1 rows of the record
are older than R16's layouts: their cell area, wire length and power differ
by under 0.2%, revision B's hold by 0.1 ps, and their setup slack (+11.2
and +7.3 ps) lies below the measured +20.2 and +17.8 ps; the record check
passed them, as in R17 and R19. The setup and hold
slacks, power and drop of every configuration, the frozen check's
figures of 1.2 (cells added 1,605 and 1,365, none moved, resized or
removed, 315 and 272 nets rerouted) and the slack comparison's table equal
R19's as recorded (``runs/r19_release_1_2.rst``, sections 4 and 5). The
spare check gave R19's figures, among them the target channel of revision
B with 3,008 to 3,591 cells beyond 30 um of a kind, at most 35.7 um.

R19's files are gone with its machine, so the layouts could not be
compared with R19's byte for byte. They were compared with those of the CI
run on the same machine (clean checkout of commit 7064782, whose flow
inputs equal 5d8083b's): the final DEFs and final netlists of all six
builds are byte-identical, and each GDS differs only in its date records
(220 to 286 of about 15 million records, compared record by record).

4. Excerpts
===========

Revision A, release 1.2 (notes on the scan inputs and the mutant
survivors shortened)::

    signoff 1.6d: marjoram_ipf_spares (block, asap7)
    PASS  placement    4 of 4 items passed, 41 s
    PASS  frozen       8 of 8 items passed, 264 s
            note: clock_tree: frozen.except allows 107 changes
            note: netlist: frozen.except allows 1605 changes
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  slack        36 of 36 items passed, 716 s
    PASS  power        4 of 4 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1220 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 2104 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2243 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 334 s
    PASS  record       27 of 27 items passed, 0 s
    figures: ... synth_cells=77981 die_area_um2=50603 ... power_mw=145.1 period_ns=0.847
             setup_slack_ns=0.020192 hold_slack_ns=0.001609 timed_endpoints=97203
    SIGNOFF PASS marjoram_ipf_spares: 31 passed; not applicable: antenna, rebuilt, levels

Revision B, release 1.2 against 1.1 (``make slack-compare SPARES=1``,
rows of mode func)::

    figure                         marjoram_ipf_b_eco marjoram_ipf_b_spares     change
    setup_slack_func_SS (ps)                     17.8                 17.8       -0.0
    setup_slack_func_TT (ps)                    184.7                183.5       -1.2
    setup_slack_func_FF (ps)                    229.3                228.6       -0.7
    hold_slack_func_FF (ps)                       6.0                  6.4       +0.4
    power_mw                                 144.9174             144.9192    +0.0018
    ir_drop_pct                                1.4004               1.4004    +0.0000
    SLACK COMPARE PASS: every slack non-negative and within 2.0 ps
    SIGNOFF PASS marjoram_ipf_b_spares: 31 passed; not applicable: antenna, rebuilt, levels

Revision B's spare check, target channel (three of nine kinds)::

    note: 3066 cells of the target channel band lie beyond 30.0 um of a inv spare, worst 34.8 um, held to 40.0 um
    note: 3386 cells of the target channel band lie beyond 30.0 um of a ao22 spare, worst 35.7 um, held to 40.0 um
    note: 3591 cells of the target channel band lie beyond 30.0 um of a buf spare, worst 35.5 um, held to 40.0 um
    note: revision B's target channel holds no cluster, as planned
    SPARE CHECK PASS

5. Not checked
==============

The layouts were not compared byte for byte with R19's, whose files are
gone. Sign-off's DRC ran on its own sample of windows, as in every run.
The record rows of the 1.2 configurations remain those written by
``--only`` runs with ``--record`` (R19).
