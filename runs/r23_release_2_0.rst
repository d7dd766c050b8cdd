.. ===========================================================================
.. r23_release_2_0.rst : release 2.0, recorded sign-off and release run
.. ===========================================================================

========================================
R23 and R24 Release 2.0 of both outlines
========================================

1. Record run R23
=================

Both outlines were built with ``make final`` on commit cd348e0 (each about
four minutes from RTL to GDS), and their final DEFs equal those of the last
clock trial of run R22 byte for byte. Sign-off then ran with ``--record``
on each, four jobs each, side by side, from 05:43 to 06:47::

    SIGNOFF PASS marjoram_ipf: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS marjoram_ipf_b: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check is not applicable in a run that writes the record. The
figures below are the two reports'. Figures marked (e) rest on the macros'
typical-only views or the assumed macro power.

=====================================  ==================  ==================
Figure                                 A                   B
=====================================  ==================  ==================
Setup, func, SS (e)                    +26.0 ps            +21.7 ps
Hold, func, SS and FF (e)              +27.1, +2.0 ps      +31.1, +7.2 ps
Setup, shift, SS                       +3.10 ns            +2.74 ns
IR drop, VDD and VSS (e)               1.18%, 1.36%        1.32%, 1.30%
Power in the workload, TT (e)          143.5 mW            144.1 mW
Die area                               50,603 um2          46,101 um2
Mutants caught, all and control        29/30, 19/20        29/30, 19/20
Line and branch coverage               99.7%, 99.2%        99.7%, 99.2%
Faults caught                          7 of 7              2 of 2
Frozen: added, rerouted, moved         1,530, 288, 0       logic kept
=====================================  ==================  ==================

The worst setup path of A runs from a tracker's expansion state to the
issue unit, and of B from the training queue's slot to its count. The
worst hold at FF in both is a scan input into the first register of its
chain. Revision A's faults are the push-serial test bug, the one-thread
``CTRL.ISSUE_OFF`` bug, the two spare-stage faults and the three stale
copy-write faults, each caught by the run or check that it names.

2. Own checks of R23
====================

Every own check of revision A passed: flow check, feed points, equivalence
with the RTL, clock report, SLVT share (1.5%), floorplan (60.38%), scan,
band density (at most 55.2%), the flush of 20,950 scan bits, the views
check of the six models (within 0.8 ps), the spare check and its failing
copy, the spares' cost and the pin comparison against the layout before
the spares. Revision B passed the same checks (66.25%, at most 63.9%,
within 1.1 ps) but the clock report::

    clk skew                               33.2 ps   target    30 ps   MISS
    CLOCK REPORT FAIL: 1 misses

The pin comparison of B against A shows zero moves (141 west, 96 north, 97
east, 150 south pins).

3. Release run R24
==================

``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean checkout of
commit ccb146e, with ``build`` linked to an empty cache folder, from 06:47
to 07:48, 1 hour 1 minute. Revision A was built first, then revision A's
lane ran on cores 8 to 14 and revision B's on cores 0 to 7, each sign-off
on four jobs::

    SIGNOFF PASS marjoram_ipf: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS marjoram_ipf_b: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``"release": true`` and an empty list of checks not run,
and the record check passed 27 of 27 items on each. Every figure equals
R23's but the RTL simulation time (10.6 and 11.8 s in R23, 9.6 and 8.8 s
here). The six rows of release 2.0 in the checksum record, written from
R23's builds, matched R24's final DEFs, netlists and GDS::

    RELEASE CHECKSUMS PASS: 6 rows of release 2.0 match

Every own check of revision A passed, as in R23. Revision B's own checks
passed but the clock report, with the same 33.2 ps of clk skew at SS. The
pin comparison, the four-state runs of the reset and register tests, and
the checksum cases passed. The recipe ended with exit status 2, from that
one own check::

    OWN CHECK FAIL: marjoram_ipf_b clock-report

4. Not measured
===============

Peak memory of the release run was not measured. CI (``make ci`` through
``.ci/run``, empty home folder) ran afterwards on a clean checkout of
commit 4f41cb5, which holds these records, and passed in 13 minutes 24
seconds.
