.. ===========================================================================
.. runs.rst : table of the layout runs
.. ===========================================================================

==========
Runs
==========

1. Runs
=======

Each run that decided something is listed below with its figures at the
last stage it reached. Slacks are at SS, from the flow's own timing where no
sign-off run was made.

=====  ========  ==============  ========  ========  =======  ========  =========  ==============  ========================
Run    Commit    Stage reached   WNS       TNS       Hold     Overflow  DRC count  Area (um2)      Record
=====  ========  ==============  ========  ========  =======  ========  =========  ==============  ========================
R01    f13577d   Synthesis       -62 ps    n/a       n/a      n/a       n/a        25,141          First synthesis and THREADS
R02    0f5ebff   Placement       -257 ps   -324 ns   +0.7 ps  0.099     not run    27,874 placed   Placement at the 60% die and chains
R03    cdcb11b   Placement       -194 ps   -50 ns    -4.0 ps  not run   not run    not measured    Placed timing and RTL changes
R04    cdcb11b   Sign-off        +35.1 ps  0         -2.6 ps  0         0          29,268 routed   First full pass to GDS and sign-off
R05    91ff5da   Routed timing   +22.2 ps  0         +0.9 ps  0         0          not measured    Routed timing of commit 91ff5da
R06    42a193c   Routed timing   +29.7 ps  0         +4.9 ps  0         0          29,052 routed   SLVT clock trees and the die at freeze
R07    03e886d   Sign-off        +37.4 ps  0         +4.5 ps  0         0          29,052 routed   Full sign-off from a clean checkout
R08    c2e0d28   Sign-off        +37.4 ps  0         +4.5 ps  0         0          29,052 routed   Full sign-off of revision A, recorded
R09    43a45c7   Sign-off        +37.4 ps  0         +4.5 ps  0         0          29,052 routed   make signoff from a clean checkout, passed
R10    824d01b   Routed timing   +22.9 ps  0         +3.9 ps  0         0          29,096 routed   Revision A at 1.40:1 and revision B
R10-B  824d01b   Routed timing   +12.3 ps  0         +5.1 ps  0         0          28,833 routed   Revision B, four failed builds before it
R11    fe8b0c1   Sign-off        +27.7 ps  0         +1.6 ps  0         0          29,096 routed   Sign-off of both outlines, recorded
R11-B  fe8b0c1   Sign-off        +21.9 ps  0         +6.4 ps  0         0          28,872 routed   Revision B's sign-off
R12    fe8b0c1   Views           n/a       n/a       n/a      n/a       n/a        n/a             Hand-off views of both outlines
R13    a26173a   Sign-off        +27.7 ps  0         +1.6 ps  0         0          29,096 routed   Release 1.0, both outlines, --release
R13-B  a26173a   Sign-off        +21.9 ps  0         +6.4 ps  0         0          28,872 routed   Revision B's release sign-off
R14    c10f318   Bench           n/a       n/a       n/a      n/a       n/a        n/a             The push-serial case on 1.0
R15    b556707   ECO, routed     +14.3 ps  0         +3.9 ps  0         0          not measured    ECO trials on both outlines
R16    5e01e08   Sign-off        +20.2 ps  0         +1.6 ps  0         0          28,987 routed   Release 1.1, both outlines, --release
R16-B  5e01e08   Sign-off        +17.8 ps  0         +6.0 ps  0         0          28,774 routed   Revision B's release 1.1 sign-off
R17    5a661f0   Sign-off        +27.7 ps  0         +1.6 ps  0         0          28,790 routed   Release 1.1.1, revision A's 1.0
R17-A  5a661f0   Sign-off        +20.2 ps  0         +1.6 ps  0         0          28,987 routed   Release 1.1.1, revision A's 1.1
R17-B  5a661f0   Sign-off        +21.9 ps  0         +6.4 ps  0         0          28,577 routed   Release 1.1.1, revision B's 1.0
R17-C  5a661f0   Sign-off        +17.8 ps  0         +6.0 ps  0         0          28,774 routed   Release 1.1.1, revision B's 1.1
R18    61c9e3d   Proof           n/a       n/a       n/a      n/a       n/a        n/a             1.1 layouts against 1.0's RTL, decided
R19    a159584   Sign-off        +20.2 ps  0         +1.6 ps  0         0          29,162 routed   Release 1.2, revision A's spares
R19-B  a159584   Sign-off        +17.8 ps  0         +6.4 ps  0         0          28,923 routed   Release 1.2, revision B's spares
R20    5d8083b   Sign-off        +20.2 ps  0         +1.6 ps  0         0          29,162 routed   Release 1.2 repeated on a new machine
R20-B  5d8083b   Sign-off        +17.8 ps  0         +6.4 ps  0         0          28,923 routed   Revision B's 1.2, new machine
R21    73f9360   Sign-off        +20.2 ps  0         +1.6 ps  0         0          29,162 routed   Release 1.3, metal change on A's spares
R21-B  73f9360   Sign-off        +17.8 ps  0         +6.4 ps  0         0          28,923 routed   Release 1.3, metal change on B's spares
R22    90512ba   Routed timing   +19.9 ps  0         +4.6 ps  0         0          not measured    First layouts of release 2.0, clock trials
R22-B  90512ba   Routed timing   +21.7 ps  0         +4.7 ps  0         0          not measured    Revision B's first 2.0 layout
R23    cd348e0   Sign-off        +26.0 ps  0         +2.0 ps  0         0          28,933 routed   Release 2.0, revision A, recorded
R23-B  cd348e0   Sign-off        +21.7 ps  0         +7.2 ps  0         0          28,873 routed   Release 2.0, revision B, recorded
R24    ccb146e   Sign-off        +26.0 ps  0         +2.0 ps  0         0          28,933 routed   Release 2.0, both outlines, --release
R24-B  ccb146e   Sign-off        +21.7 ps  0         +7.2 ps  0         0          28,873 routed   Revision B's release 2.0 sign-off
R25-B  9768eef   Sign-off        +21.8 ps  0         +8.7 ps  0         0          28,873 routed   Release 2.1, revision B, recorded
R26    c5dbb74   Sign-off        +26.0 ps  0         +2.0 ps  0         0          28,933 routed   Release 2.1, both outlines, --release
R26-B  c5dbb74   Sign-off        +21.8 ps  0         +8.7 ps  0         0          28,873 routed   Revision B's release 2.1 sign-off
=====  ========  ==============  ========  ========  =======  ========  =========  ==============  ========================

R02 ran on the working tree above that commit, with the issue unit's skid
registers in progress. Its hold figure rests on ideal clocks, as do R03's
figures, which are read before the clock tree and its timing repair. R04's
setup slack is the final report's at SS on extracted wires and its hold is
sign-off's at FF. R05's slacks are sign-off's, setup at SS and hold at FF,
and R06's are the flow's own on extracted wires, where sign-off's slack
check passed as well. R07's to R09's are sign-off's, setup at SS and hold
at FF. ``runs/signoff.csv`` is written by the sign-off command with
``--record`` (R08, and R11 for both outlines) and holds the figures that
later runs are compared with.
Overflow counts gcell edges short of tracks at the end of global routing,
and the DRC count is the router's. Area counts cells and macros.

R10 and R11 hold two outlines, each in a row of its own, with the flow's
own slacks in R10. R11 is ``make signoff SIGNOFF_OPTIONS=--record`` on a
clean checkout of commit fe8b0c1, with sign-off's slacks at SS and FF.
R13 is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of
commit a26173a, release 1.0: both outlines passed with ``--release`` and
every own check passed, in 1 hour 31 minutes (``runs/r13_release.rst``).

R09 is ``make signoff`` on a clean checkout of commit 43a45c7, which took
1 hour 20 minutes. The sign-off command ended in ``SIGNOFF PASS`` with 28
checks passed and its figures within 2% of the record, and every own check
passed: the flow check, the supply feed points, the equivalence of the final
netlist with the RTL, the clock report, the SLVT share, the floorplan and
scan checks, the flush of 20,904 scan bits and the four-state runs. The lock
check does not apply in a checkout with no locked limits beside it.

R14 runs the alias run of the testbench on release 1.0's RTL, where it
fails, and on release 1.1's (``runs/r14_push_serial_case.rst``). R15 is
the ECO of release 1.1 on both routed 1.0 layouts, seven trials on
revision A and the run on revision B, with the flow's own slacks of the
last trial (``runs/r15_eco.rst``). R16 is ``make signoff
SIGNOFF_OPTIONS=--release`` on a clean checkout of commit 5e01e08, release
1.1: both outlines passed with ``--release`` and every own check passed, in
1 hour 1 minute (``runs/r16_release_1_1.rst``). Its areas are sign-off's cell
area plus the macros' 14,206 um2, not the floorplan check's figure of the
earlier rows.

R17 is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of
commit 5a661f0, release 1.1.1, which keeps release 1.0's sources as
released and release 1.1's change as patches in ``eco/``: all four
configurations passed with ``--release`` and every own check of both
releases passed, in 1 hour 45 minutes (``runs/r17_release_1_1_1.rst``).
Its 1.0 rows equal R13's and its 1.1 rows R16's, with the same final DEFs
and netlists. Its areas are counted as R16's.

R18 proves, register by register, that each 1.1 final netlist equals
release 1.1's RTL and differs from release 1.0's in the call-target
stacks, which the proof from reset left undecided in R15
(``runs/r18_equiv_differs.rst``).

R19 is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of
commit a159584, release 1.2, which adds spare clusters to both routed
1.1 layouts: all six configurations passed with ``--release`` and every
own check of the three releases passed (``runs/r19_release_1_2.rst``). Its
1.0 and 1.1 figures equal R17's, with the same final DEFs and netlists, so
only the 1.2 rows are listed. Its areas are counted as R16's.

R20 repeats R19's release run on a new machine, on a clean checkout of
commit 5d8083b: all six configurations passed with ``--release``, every
own check passed, and every figure equals R19's. Its final DEFs and
netlists equal those of the CI run on the same machine
(``runs/r20_release_repeat.rst``).

R21 is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of
commit 1dc748b (moved to 73f9360 for the bad metal stage fault's patch),
release 1.3, which adds ``CTRL.ISSUE_OFF`` in metal on the spares of 1.2:
the six configurations of releases 1.0 to 1.2 passed with ``--release``,
both 1.3 configurations passed 30 of 31 checks and failed ``faults`` on a
full disk, which passed when run again alone, all 24 checksum rows
matched, and three own checks of the 1.3 builds failed
(``runs/r21_release_1_3.rst``).

R22 holds the first layouts of release 2.0, a new layout of both outlines
from RTL that mends three races between writes to one table entry, with
the flow's own slacks, and the clock trials that followed them, each in a
clean checkout of the working tree above commit 67e305f
(``runs/r22_release_2_0_layouts.rst``). R23 is sign-off with ``--record``
of both outlines of commit cd348e0, built in the project's build folder:
both passed 30 checks, and every own check passed but revision B's clock
report (``runs/r23_release_2_0.rst``). Its areas are counted as R16's.
R24 is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of
commit ccb146e, release 2.0: both outlines passed with ``--release``, 31
checks each, with R23's figures and final files, and every own check
passed but revision B's clock report, so the recipe ended with exit status
2 (``runs/r23_release_2_0.rst``, section 3).

R25 holds the clock trials on revision B's routed 2.0 layout and sign-off
with ``--record`` of revision B of commit 9768eef, whose flow resizes
clock buffers after detailed routing: B passed 30 checks and every own
check, with 27.3 ps of ``clk`` skew at SS. R26 is ``make signoff
SIGNOFF_OPTIONS=--release`` on a clean checkout of commit c5dbb74, release
2.1: both outlines passed with ``--release``, 31 checks each, every own
check passed, and the recipe ended with ``MAKE SIGNOFF PASS`` and exit
status 0 (``runs/r25_release_2_1.rst``).
