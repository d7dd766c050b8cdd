.. ===========================================================================
.. r21_release_1_3.rst : release 1.3, CTRL.ISSUE_OFF in metal on the spares
.. ===========================================================================

==========================================================
R21 Release 1.3: CTRL.ISSUE_OFF in metal on the 1.2 spares
==========================================================

1. Cause
========

Bring-up needs a way to stop the block's own prefetches while its tables
keep training. Release 1.3 adds ``CTRL.ISSUE_OFF`` for that, as the first
change made in metal alone on the spares of release 1.2. The RTL, model and
bench changes are patches in ``eco/release_1_3/``, and ``make metal
METAL=1`` makes the change on each outline's routed 1.2 database.

2. The metal stage
==================

The plan found every rectification point as one net in both netlists, by
function, and the planned gates gave release 1.3's synthesized netlist's
values at all 39,991 endpoints. A plan that leaves the second found term
ungated fails that check (``make metal-plan-bad``).

The first stage connected one spare buffer, placed a third of the way from
the issue unit, between the register and the two gates of the choice. The
flop's weak output drove 110 um of wire to it, with a 286 ps slew, and
setup missed by 80.5 ps on M2 to M3 and still by 26.3 ps on M2 to M6. A
second buffer beside the register now drives the long wire. The stage
tries the layer ranges from M2 to M3 upwards and keeps the first with no
router violation and no negative slack, by the router's own timing:

=========  ======================  ======================
Layers     A: violations, setup    B: violations, setup
=========  ======================  ======================
M2-M3      0, -34.5 ps             0, -50.3 ps
M2-M4      0, -17.3 ps             0, -53.4 ps
M2-M5      0, +16.1 ps (kept)      0, +14.3 ps (kept)
=========  ======================  ======================

The worst path at M2 to M4 ran from the register's clock, 271 ps late on
the ``CTRL`` clock gate's branch, through both buffers and the AO21 of the
first found term into an expansion's line register (133 ps in the far
buffer's wire and 113 ps in the AO21).

Revision A's M6 and V5 masks change. The tapped write strobe net
(``net463``) had an M6 run, which the M2 to M5 range moves lower, and the
router gave a neighbour (``_063700_``) a new M5 to M6 via. A trial that
left the tapped nets free of the range changed M6 more (9 shapes added
against 2), so the range stays on every changed net. Revision B changes
no layer above M5.

Each outline uses 12 spares: one flop, one inverter, one NOR2, four AO21,
three OA21 and two buffers, at 1.1 to 24.1 um from their targets. The
frozen check counted 32 and 28 nets rerouted, against ceilings of 46 and
44: 12 new nets, 10 tapped nets and 7 and 6 opened tie nets, with 0.6
neighbours allowed for each, as for the spares of release 1.2.

3. Checks run before the release run
====================================

On the builds of commit b7afd0d, which the release run rebuilt with the
same bytes, the following were run one by one.

* Sign-off's ``lock``, ``design`` and ``bench`` of ``marjoram_ipf_metal``:
  passed, the bench in Verilator with 12 runs. The directed run is chained
  after the ``axi`` run (``+test=axi +then=issue_off``), because sign-off
  allows twelve runs.
* Sign-off's ``mutants`` of ``marjoram_ipf_metal``: passed.
* Sign-off's ``frozen`` of both 1.3 configurations: passed after the
  excepted cells at the rectification points were named. The first run, with
  only ``spare_*`` excepted, failed on the eight cells whose pins moved and
  on revision A's M6 and V5, which the ``layers`` list then left out.
* The record rows of both 1.3 configurations, by ``--only`` runs of the
  recorded checks with ``--record``.
* The bad metal stage fault, built by hand in a copy: its first two forms
  stopped in the flow (a new gate overlapping the spare left 34 router
  violations, and one placed by the router was cut off from VDD), so the
  fault now puts the gate in a filler's place. Sign-off's ``frozen`` then
  failed on ``base_layers`` (the filler gone, the gate new) and the netlist.
* ``make metal-paths`` on a record without the register: ``METAL PATHS
  FAIL: the record names no spare for issue_off``.

4. Change's own paths
=====================

The worst slack of the change's own paths, from ``make metal-paths``, each
corner in a run of its own, is listed below in ps.

=====================  ============  ============  ============  ============
Path                   A SS setup    A FF hold     B SS setup    B FF hold
=====================  ============  ============  ============  ============
Into the register      +365.9        +48.5         +479.4        +13.8
Out of the register    +19.4         +51.7         +16.0         +58.3
Read-back              +223.3        +51.7         +274.4        +56.8
First found term       +19.4         +114.4        +16.9         +107.4
Second found term      +26.0         +126.0        +16.0         +131.8
=====================  ============  ============  ============  ============

5. Release run
==============

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` on a clean
checkout of commit 1dc748b, with ``build`` linked to an empty cache folder,
from 15:45 on 2026-12-23. At 16:05, before any 1.3 sign-off had begun, the
checkout was moved forward to commit 73f9360, which changes only the bad
metal stage fault's patch of section 3. Revision A's lane ran on cores 8 to
14 and revision B's on cores 0 to 7. Peak memory in use was 40.7 GB,
sampled every 20 seconds.

=========================  =======  =================================================
Configuration              Checks   Verdict
=========================  =======  =================================================
``marjoram_ipf``           29       ``SIGNOFF PASS`` (--release), release 1.0 of A
``marjoram_ipf_b``         30       ``SIGNOFF PASS`` (--release), release 1.0 of B
``marjoram_ipf_eco``       31       ``SIGNOFF PASS`` (--release), release 1.1 of A
``marjoram_ipf_b_eco``     31       ``SIGNOFF PASS`` (--release), release 1.1 of B
``marjoram_ipf_spares``    31       ``SIGNOFF PASS`` (--release), release 1.2 of A
``marjoram_ipf_b_spares``  31       ``SIGNOFF PASS`` (--release), release 1.2 of B
``marjoram_ipf_metal``     31       ``SIGNOFF FAIL``, 30 passed, ``faults`` failed
``marjoram_ipf_b_metal``   31       ``SIGNOFF FAIL``, 30 passed, ``faults`` failed
=========================  =======  =================================================

The ``faults`` check of both 1.3 configurations could not run: the disk
was full when it copied the project for the first fault, and each of the
four faults ended with the lines below. The disk held the builds of two
earlier runs besides this one's. Every other check of both 1.3
configurations passed with ``--release``, among them ``frozen``,
``equiv``, ``rtl``, ``bench``, ``mutants``, ``slack``, ``drc``, ``lvs``,
``goals`` and ``record``.

::

    ERROR faults       0 of 4 items passed, 2 s
      error issue_off_one_thread: the project could not be copied: [Errno 28]
        No space left on device: '/work/r21/build/marjoram_ipf_spares/...'

The earlier runs' builds were removed and the ``faults`` check of both 1.3
configurations was run again alone in the same checkout, with ``--only
faults``, while the lanes' own checks went on. It passed on both, 4 of 4
faults caught (640 s and 622 s): the push-serial test bug, the patch that
gates one thread, the bad metal stage and the spare input on a function
net. A whole run that passes all eight configurations is still missing.

The run ended after 3 hours 35 minutes with exit 2, from the own checks
below.

An excerpt of ``marjoram_ipf_metal``'s report in the run, and of the rerun
of its faults, is below.

::

    PASS  frozen       17 of 17 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 499 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  rtl          6 of 6 items passed, 967 s
    PASS  slack        36 of 36 items passed, 1038 s
    PASS  bench        16 of 16 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 2755 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR faults       0 of 4 items passed, 2 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL marjoram_ipf_metal (not signed off): 30 passed; failed: faults; not applicabl

    (run again alone, --only faults)
    PASS  faults       4 of 4 items passed, 640 s

6. Against R20 and the checksum record
======================================

The final DEFs, netlists and GDS of releases 1.0, 1.1 and 1.2 that R20
left on this machine match ``runs/release_checksums.txt``, which was
written from this session's builds, so this machine rebuilt R20's bytes.
Every configuration of R21 passed sign-off's ``record`` check against
``runs/signoff.csv``. The 1.3 figures against 1.2 are listed below, from
``runs/signoff.csv``, whose 1.3 rows R21's ``record`` check matched.

=============================  ===========  ===========  ===========  ===========
Figure                         A 1.2        A 1.3        B 1.2        B 1.3
=============================  ===========  ===========  ===========  ===========
Setup slack, worst mode, SS    +20.2 ps     +20.2 ps     +17.8 ps     +17.8 ps
Hold slack, worst mode, FF     +1.6 ps      +1.6 ps      +6.4 ps      +6.4 ps
Power in the workload          145.095 mW   145.096 mW   144.919 mW   144.920 mW
Synthesized cells              77,981       77,714       77,981       77,714
Timed endpoints                97,203       97,205       97,203       97,205
=============================  ===========  ===========  ===========  ===========

The worst setup and hold paths of both outlines are those of release 1.2,
away from the change, and the change's own paths have the slack of section
4. The synthesized cell count is that of release 1.3's own synthesis,
which only checks the change, and no layout cell was added.

7. Own checks
=============

Every own check of the 1.0, 1.1 and 1.2 builds passed. On both 1.3 builds
the plan's failing case, the spare check with the record and its failing
copy, the scan check and flush, the views check, the clock and pin
comparison with 1.2, the directed run on the 1.3 netlist (pass) and the
1.2 netlist (fail), the mask comparison and its failing copy, and the
change's own paths passed. The directed run on release 1.3's RTL passed
and on release 1.1's failed, the four-state runs of releases 1.0, 1.1 and
1.3 passed, the pin comparisons of the four releases passed, and all 24
rows of the checksum record matched, so the run rebuilt the bytes of every
release. Three own checks failed, and they are listed below.

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
``flow-check``, both 1.3 builds        No count of router violations found: the check read
                                       the spare and ECO stages' line only. It now reads the
                                       metal stage's line for the range kept (commit e35a92f)
                                       and passes on the same builds, run by hand
``equiv-1.1``, both 1.3 builds         INCONCLUSIVE: the register-by-register proof from
                                       release 1.1's RTL finds no partner for the new
                                       register, so it gives no verdict. The change is not
                                       shown by it. ``equiv`` with release 1.3's RTL passed
``slack-compare``, both 1.3 builds     Every slack non-negative, but setup in mode shift
                                       moved by up to 5.7 ps in A and 8.9 ps in B against
                                       1.2, past the 2 ps window that release 1.2's spares
                                       were held to. Setup in that mode stands at 3.28 ns
                                       or more. Modes func, and hold, moved by under 2 ps
=====================================  ===================================================

