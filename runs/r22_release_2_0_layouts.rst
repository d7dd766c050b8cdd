.. ===========================================================================
.. r22_release_2_0_layouts.rst : first layouts of release 2.0 and their misses
.. ===========================================================================

=================================================
R22 Release 2.0: first layouts and their misses
=================================================

1. Cause
========

Release 1.3 lost table contents in three races between writes to one
table entry, and its constraints timed the macros' setup and hold checks
without the 10% derate that the specification states (review table, R5-1
to R5-4). The mends change the RTL of the table controller and the
trackers, so release 2.0 is a new layout of both outlines rather than an
ECO. Its sources start from release 1.3's (commit eb6222c: the patches of
releases 1.1 and 1.3 applied to ``rtl/``, ``tb/`` and ``model/``).

The bench runs ``race_useful``, ``race_writeback`` and ``race_search``
fail on that RTL where the races were seen (commit 441a495), and pass on
the mended RTL (commit 75cf86a). Synthesis gave 78,622 cells, 868 more
than release 1.3's RTL. Each outline's layout then ran from RTL to GDS in
about four minutes, with the spare stage in ``make final`` (commit
34a4dc5).

2. First layouts
================

On commit 90512ba the flow's final reports were clean, with no router
violation in the routing or the spare stage. Sign-off with ``--record``
and the own checks found the misses below, each with its cause and the
change that followed (commit cd348e0).

==================  =============================  ======================================================
Check               Miss                           Cause and change
==================  =============================  ======================================================
goals               Die 51,035 um2 (A), 46,493     The die was sized from the grown netlist at 60%. The
                    um2 (B), over 50,760, 46,250   chip holds release 1.0's outlines, which are now kept.
electrical          ``scan_out[15]`` (A),          The stitch joined the port to its chain's last register
                    ``bp_call_thread[0]`` (B)      where no output buffer stood, and repair took out B's
                    meet logic with no buffer      input buffer. A buffer is added, and port buffers held.
faults              Push-serial fault caught       The alias run is now ``test=alias,then=race_search``,
                    nothing (B)                    which the fault now names.
clock report        ``axi_clk`` against ``clk``    Routing made clk's tree 6.5 to 12.6 ps faster than the
                    20.1 ps at SS (A)              estimate against the chain; the balance counts it.
clock report        clk skew 31.3 ps at SS (A)     See section 3.
==================  =============================  ======================================================

Sign-off passed every other check that it reached on both outlines:
slack in both modes at SS and FF with the derated macro checks (B +27.4 ps
setup and +3.3 ps hold), equivalence, the RTL check, gate-level runs,
coverage, mutants, DRC, LVS, IR drop and power. Revision A's run was
stopped in its faults check once the layout was to change, so it wrote no
report. By then the two spare-stage faults had rebuilt the layout through
``make final``, and the spare check had failed on the joined inverter, as
it must.

3. Clock trials
===============

Each trial below rebuilt both outlines on the working tree above commit
67e305f, in a clean checkout of its own, so that its files and paths were
those of the checkout. Figures are the flow's final report (setup and
hold) and the clock report (skew and the offset of the two trees at SS).

=======================================  =====================  =====================
Trial                                    A: setup, hold, skew   B: setup, hold, skew
=======================================  =====================  =====================
First layout (12 chain buffers)          +19.9, +4.6, 31.3 ps   +21.7, +4.7, 27.2 ps
Routing shift in the balance (11)        +8.3, -4.8, 27.1 ps    +18.2, +2.5, 30.1 ps
Hold margin 10 ps                        +18.7, +2.0, 27.3 ps   +22.2, +3.5, 28.2 ps
Port buffers held, scan output buffer    +16.8, +3.2, 30.1 ps   not run
Leaf trim after the tree                 +18.1, +4.1, 28.5 ps   not run
Release 1.0's outlines                   +14.4, +4.4, 31.0 ps   not run
Trim on the global routes                +15.4, +3.1, 26.1 ps   +12.6, +7.5, 33.2 ps
=======================================  =====================  =====================

The shorter chain left a scan input at -4.8 ps hold after detailed
routing, where global routing's repair had left it at its 5 ps margin, so
the hold margin became 10 ps. The clk skew moves by 2 to 4 ps from one
trial to the next. The tree builder reported 20 ps of skew by its own
model, the timer on the placed tree 22 to 27 ps, and the routed layout 26
to 33 ps. A trim of leaf buffers after the tree acted on the placement
estimate, which read 4 to 9 ps low, and resizing many leaves at once made
the spread worse (26.4 to 29.9 ps). On the global routes the timer came
within 2 to 3 ps of the routed spread, so the trim now runs there, one
clock buffer or gate at a time, and keeps a move only where the spread
falls. In A it resized one early leaf (31.5 to 28.8 ps on the global
routes, 26.1 ps routed). In B no move of 20 lowered the spread, because
the late registers lie behind clock gates whose upsizing loads the buffer
above them, and the early ones have no smaller step left. Revision B's
skew stays open at 33.2 ps against the 30 ps target, with every path timed
on the built trees.

4. Not run
==========

No whole sign-off ran on the trials; their figures are the flow's and the
clock report's. The record of the layouts of commit cd348e0 is run R23.
