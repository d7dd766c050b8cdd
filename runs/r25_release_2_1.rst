.. ===========================================================================
.. r25_release_2_1.rst : release 2.1, revision B's clock resizing and release run
.. ===========================================================================

==========================================
R25 and R26 Release 2.1 of both outlines
==========================================

1. Revision B's clock tree
==========================

Release 2.0's revision B missed the clock report's skew target: the clk
registers' arrivals spread 33.2 ps at SS against 30 ps (28.4 ps at FF).
Its routed layout, rebuilt on this machine from commit 3e27f4f, equalled
release 2.0's checksum rows, and its clock paths were read with the
extracted wires of the flow's final report:

* The 128 latest registers (258 to 264.2 ps) all lay behind the clock gates
  of training buffer slots 2 and 3, under ``clkbuf_leaf_22_clk``. That
  branch as a whole spread from 245.5 to 264.2 ps, and every other register
  lay between 231.0 and 257.9 ps.
* The earliest registers lay on chains of small-fanout buffers of the
  ungated tree, such as ``clkbuf_leaf_94_clk`` with two registers.
* Timed with the routed wires, a larger buffer at the late end made it
  later, not earlier: ``clkbuf_leaf_22_clk`` from BUFx16f to BUFx24 moved
  the latest register from 264.2 to 266.0 ps, and ``clkbuf_4_13__f_clk``
  from BUFx12f to BUFx24 to 270.7 ps, because the larger input loads the
  stage above. ``clkbuf_2_0_0_clk``, the BUFx24 that feeds the late branch
  and three others, made smaller (BUFx16f) brought it to 260.4 ps.

The trim on the global routes (run R22) only steps a late path's cells up
and an early path's down, and within three levels of the register, so it
could not make that move. Two trials on a copy of the routed layout
followed:

============================================  ============  ============  ===================
Trial on revision B's routed layout           Spread, SS    Spread, FF    Flow's worst setup,
                                                                          hold
============================================  ============  ============  ===================
As routed                                     33.2 ps       28.4 ps       +12.6, +7.4 ps
The layout tool's own tree repair, skew       30.5 ps       26.9 ps       +8.1, +6.3 ps
only, 229 cells and connections changed
The same, with the data paths judged          33.2 ps       28.4 ps       +12.6, +7.4 ps
(its one round was undone, hold -1.5 ps)
Resizing up or down, any level, best move     27.1 ps       23.0 ps       +12.3, +5.7 ps
each round, three moves, routed as an ECO
============================================  ============  ============  ===================

The last became the hook after detailed routing (commit 9768eef,
specification, section 6.2), with an aim of 28 ps, so that it stopped
after two moves: ``clkbuf_2_0_0_clk`` BUFx24 to BUFx12f (28.5 ps at SS on
the timer) and ``clkbuf_leaf_0_clk``, above the earliest registers,
BUFx16f to BUFx10 (27.3 ps). Routed as an ECO with no violation, revision
B's spread is 27.3 ps at SS and 23.0 ps at FF. Revision A's routed spread,
26.1 ps, is within the aim, so its layout is unchanged: its final DEF,
netlist and GDS equal release 2.0's rows of the checksum record.

2. Record run R25
=================

Revision B was built with ``make final`` on commit 9768eef in the
project's build folder, and sign-off ran with ``--record`` on four jobs,
alone, from 08:20 to 09:04::

    SIGNOFF PASS marjoram_ipf_b: 30 passed; not applicable: antenna, rebuilt, levels, record

Revision A was not signed off again, since its files equal those of run
R23, whose figures the record keeps. The figures of revision B against
R23's:

=====================================  ==================  ==================
Figure                                 B, R23              B, R25
=====================================  ==================  ==================
Setup, func, SS (e)                    +21.7 ps            +21.8 ps
Hold, func, SS and FF (e)              +31.1, +7.2 ps      +24.0, +8.7 ps
Setup, shift, SS                       +2.74 ns            +2.74 ns
IR drop, VDD and VSS (e)               1.32%, 1.30%        1.32%, 1.32%
Power in the workload, TT (e)          144.1 mW            144.1 mW
Cell area                              14,666.6 um2        14,666.3 um2
Mutants caught, all and control        29/30, 19/20        29/30, 19/20
Line and branch coverage               99.7%, 99.2%        99.7%, 99.2%
Faults caught                          2 of 2              2 of 2
=====================================  ==================  ==================

The worst hold at FF now runs between two training slot registers along
the scan chain, and at SS from ``scan_in[0]`` to the first register of its
chain. Every own check of revision B passed, on cores 8 to 14 beside the
sign-off run, in 3 minutes: flow check, feed points, equivalence with the
RTL, the clock report below, SLVT share (1.5%), floorplan (66.25%), scan,
band density (at most 63.9%), the flush of 20,950 scan bits, the views
check of the six models (within 1.1 ps), the spare check and its failing
copy, the spares' cost (179 nW, 0.77% of the fault sites) and the pin
comparison against the layout before the spares::

      clk skew                               27.3 ps   target    30 ps   met
      clk insertion delay                   259.7 ps   target   300 ps   met
      axi_clk mean against clk mean           7.8 ps   target    20 ps   met
      clk skew                               23.0 ps   target    30 ps   met
      axi_clk mean against clk mean           9.3 ps   target    20 ps   met
    CLOCK REPORT PASS

The first three lines are SS, the others FF. The pin comparison of B
against A shows zero moves.

3. Release run R26
==================

``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean checkout of
commit c5dbb74, which holds R25's record, with ``build`` linked to an
empty cache folder, from 09:04 to 10:16, 1 hour 11 minutes. Revision A was
built first, then revision A's lane ran on cores 8 to 14 and revision B's
on cores 0 to 7, each sign-off on four jobs::

    SIGNOFF PASS marjoram_ipf: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS marjoram_ipf_b: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``"release": true`` and an empty list of checks not run,
the record check passed 27 of 27 items on each, and the planted faults
were caught, 7 of 7 and 2 of 2. The worst setup slack at SS is +26.0 ps
and +21.8 ps, and the worst hold slack at FF +2.0 ps and +8.7 ps, as in
R23 and R25. Every own check of both outlines passed, the clock reports
with 26.1 and 27.3 ps of ``clk`` skew at SS. The last lines of the
recipe::

    PIN COMPARE PASS: 141 west, 96 north, 97 east, 150 south
    four-state reset of marjoram_ipf: BENCH PASS
    four-state axi of marjoram_ipf: BENCH PASS
    RELEASE CHECKSUMS PASS: 6 rows of release 2.1 match
    release checksums case unchanged: the comparison passed, as it should
    release checksums case gds_dates: the comparison passed, as it should
    release checksums case gds_geometry: the comparison failed, as it should
    release checksums case def_byte: the comparison failed, as it should
    release checksums case netlist_byte: the comparison failed, as it should
    release checksums case missing_netlist: the comparison failed, as it should
    release checksums case cut_gds: the comparison failed, as it should
    release checksums case restored: the comparison passed, as it should
    release checksums ignore GDS dates and fail on a changed byte, a missing file and a cut GDS
    MAKE SIGNOFF PASS: both outlines' sign-off and own checks, the pin comparison, the four-state runs and the release checksums

The recipe ended with exit status 0. Release 2.1's six checksum rows were
written from the builds of R25 (revision A's equal release 2.0's), and
R26's final DEFs, netlists and GDS matched them.

4. Not measured
===============

Peak memory of the runs was not measured. CI (``make ci`` through
``.ci/run``, empty home folder) ran afterwards on a clean checkout of
commit 2522b96, which holds these records, and passed in 22 minutes 47
seconds; revision B's detailed routing stage, with the clock resizing,
took 4 minutes 27 seconds of it. Revision A was not signed off
with ``--record`` again, since its final files equal those of R23; R26's
figures for it equal R23's.
