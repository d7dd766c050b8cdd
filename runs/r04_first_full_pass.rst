.. ===========================================================================
.. r04_first_full_pass.rst : clock trees, routing and first full sign-off
.. ===========================================================================

=========================================
R04 First full pass to GDS and sign-off
=========================================

1. Run
======

Revision A was taken from the RTL of commit cdcb11b through clock trees,
global and detailed routing, filler cells, the final reports and the GDS with
``make final`` on 6 pinned threads, and the sign-off command then ran alone on
the routed design with 4 jobs. The flow took 5 minutes 27 seconds from
synthesis to GDS. The RTL changed in the working tree four times while the
pass was made, and each change restarted the flow at synthesis; the figures
below are those of the last build. A change of ``ipf_fdp_queue.v`` that was
made while sign-off ran is not in the layout.

2. Changes to the flow
======================

The stages after placement have settings files of their own
(``flow/clock_tree.mk`` and ``flow/routing.mk``), and each stage of the
Makefile hashes only the files that it reads, so that a change restarts the
flow at the stage that it reaches.

Clock trees are built from the south pins with a skew limit of 12 ps and
BUFx12f, BUFx16f and BUFx24 cells only. Before the tree, the clock wire
estimate takes M5's resistance in place of the platform's 51 ohm/um, and the
278 clock gates of the RTL are given the x4 LVT gate. After the tree, a hook
reads the constraints again against the built tree, delays ``axi_clk`` at its
pin by a chain of BUFx2 cells until its mean arrival is closest to that of
``clk`` at the worse of SS and FF, repairs setup and hold, legalizes, and
gives the trunk nets a rule of double width and spacing. Clock nets use M5 to
M7.

The fanout tree hook now follows a synchronized reset through the inverters
of synthesis and builds a tree behind each of them. Loads that repair had
left behind an odd number of its inverters take the complement through one
inverter of their own. With the RTL of this run each unit registers its own
reset, so the synchronized ``clk`` reset has 15 loads and no tree was needed.

Global routing takes 10% off the capacity of M6 in place of the platform's
25%, because M6 held 193 of the 211 overflowing tracks of the second build.
A final hook prints the flow's checks (section 6).

3. Clock trees
==============

The clock report reads the final layout with its extracted wires. Its
figures are listed below against the targets of the specification, section
6.2.

=====================================  ==================  ==================  ========
Figure                                 SS                  FF                  Target
=====================================  ==================  ==================  ========
``clk`` registers                      17,991              17,991
``clk`` latency                        301.1 to 330.9 ps   187.5 to 211.4 ps
``clk`` skew                           29.8 ps             23.9 ps             30 ps
``clk`` insertion delay                330.9 ps            211.4 ps            300 ps
``clk`` port registers from the mean   7.5 ps              7.2 ps              30 ps
``axi_clk`` skew                       1.6 ps              2.9 ps              30 ps
``axi_clk`` insertion delay            328.2 ps            194.3 ps            300 ps
``axi_clk`` against ``clk``            14.1 ps             5.5 ps              20 ps
=====================================  ==================  ==================  ========

The insertion delay misses by 31 ps at SS. The tree reaches the clock gates
about 185 ps before the registers behind them, and the branches without a
gate are held back to match, so the depth is set by the gated branches. Two
attempts moved it little: strong buffers only (357 to 349 ps at the tree) and
the x4 clock gate (349 to 345 ps). ``axi_clk`` is delayed to match ``clk``,
so it misses with it. The first build, before ``axi_clk`` was delayed, had it
213 ps ahead of ``clk`` at SS.

4. Timing by stage
==================

The worst slacks of each stage are listed below. Those of the tree stage are
read again from its database with placement estimates, those of global
routing are the repair's own, whose hold figure is the worse of the two
corners, and the final ones rest on the extracted wires.

================================  ==========  ==========  ==========  ==========  ========
Stage                             Setup SS    Hold SS     Hold FF     TNS setup   TNS hold
================================  ==========  ==========  ==========  ==========  ========
Synthesis, estimate               -31 ps
Clock trees, after repair         +30.4 ps    +28.5 ps    +1.2 ps     0           0
Global routing, after repair      +16.0 ps    +8.0 ps     +8.0 ps     0           0
Final, extracted                  +35.1 ps    +24.7 ps    -0.9 ps     0           -0.9 ps
================================  ==========  ==========  ==========  ==========  ========

Repair after the tree inserted 2,150 buffers and 4,457 hold buffers, and
repair after global routing another 2,124 hold buffers.

5. Routing
==========

The first global routes overflowed on 17,577 gcell edges, and the router's
own iterations brought the count of edges short of tracks to zero and the
overflow against the reduced capacity to one track. The congestion table
below is that of the main routing, which was read before detailed routing.

=====  =========  ========  ======  ==================
Layer  Resource   Demand    Usage   Overflowing edges
=====  =========  ========  ======  ==================
M2     823,824    121,807   14.8%   0
M3     1,208,198  348,762   28.9%   0
M4     897,517    243,489   27.1%   1
M5     1,173,725  221,484   18.9%   0
M6     1,002,803  297,847   29.7%   1
M7     778,745    161,809   20.8%   0
=====  =========  ========  ======  ==================

After repair, the incremental routes left 4 gcell edges one track over the
reduced capacity, all with free tracks. The tightest area, (101.5, 54.7) to
(103.7, 57.0) um in the last signature channel, is at 124% of what detailed
routing can fill, and 2% of the die is above 100%. Detailed routing ended
with no violation in 28 seconds, and its two markers among cells
(Lef58EolKeepOut on M2) are not counted. Wire length is 1.00 m.

6. Flow check
=============

The flow check reads the final reports. It passed with no unmatched
constraint, no unconstrained endpoint, 40 legal macros, no unconnected
supply, no unrouted net and no router violation; the 45 unread inputs are
counted apart. Hold at -0.9 ps is accepted only because the pending list
holds the hold items of sign-off. It failed on the case in the tests, as
below::

    FAIL unconstrained_endpoints: 2
    FAIL unrouted_nets: 1
    FAIL router_violations: 3, not in /dev/null
    FAIL setup_slack_ps: -21.5, not in /dev/null
    FLOW CHECK FAIL

7. Sign-off
===========

The sign-off command ran on the final DEF and GDS and the synthesized
netlist. The lines of its report for each failing check are below::

    FAIL  structure    5 of 6 items passed, 137 s
            fail unread_input: 45 unread inputs not listed under [[allow]] what = "unread_input": bp_call_target[2], ...
    FAIL  slack        34 of 36 items passed, 2407 s
            fail hold/func/FF: -0.002571 ns (at least 0), scan_in[14] to g_commit[0].g_active.u_call_stack.g_entry[11].vector[11]$_DFFE_PP_/SI; 1 of 38553 endpoints miss
            fail hold/shift/FF: -0.002571 ns (at least 0), scan_in[14] to g_commit[0].g_active.u_call_stack.g_entry[11].vector[11]$_DFFE_PP_/SI; 1 of 56908 endpoints miss
    FAIL  rtl          5 of 6 items passed, 3210 s
            fail registers: 45 of 18120 registers' next states differ from the RTL: u_fdp_queue.input_line[0], ...

Lock, design, size, placement, grid, crossings, LVS, equiv, bench,
electrical, parasitics, corners, routing, power, coverage, macros, ir,
exceptions, constrained, clocks, sdc, gatesim and DRC passed. DRC ran the
flow's deck on 103 of the die's 513 windows, and its 51,273 markers lie in
the 14 rules that stock blocks break too. The static drop was 1.52% on VDD and 1.21% on VSS against 2.5%,
fed at the 234 M8 crossings of each rail. The routing check held the trunk's
nets to the LEF's spacing, not to their double rule.

The unread inputs are bits that the interface leaves unused (the low target
bits of the call and commit records, the AXI byte offsets, protection types,
upper write data and strobes). They need an ``[[allow]]`` entry with the
interface's reason. The hold miss is one scan input path to the first
register of chain 14, where the 5 ps margin of repair on global-route
estimates read -0.9 ps on extracted wires in the flow and -2.6 ps in
sign-off; the next build raises the hold margin. The RTL check failed because
``ipf_fdp_queue.v`` changed in the tree after synthesis, which the next build
takes in. Every miss stands in the pending list with its figure.

The run was stopped with the mutant check still running, 90 minutes in, so
it gave no verdict. The mutant check passed in a run of its own on commit
1b7b891 (26 of 30 and 14 of 20 caught).

8. Own checks
=============

The project's own checks gave the results below on the final layout.

==================================  ==============================================  ======
Check                               Result                                          Passed
==================================  ==============================================  ======
Flow check                          no fault, hold listed                           yes
Clock report                        insertion delay 330.9 and 328.2 ps at SS        no
SLVT share                          0 of 94,552 cells                               yes
Floorplan check (routed DEF)        utilization 62.0%                               yes
Scan check                          16 chains, 1,199 or 1,200 ``clk`` registers     yes
Scan flush, final netlist           20,596 bits, no mismatch, 11 s                  yes
Four-state runs reset and axi       BENCH PASS, 1 s each                            yes
Equivalence with the RTL            not run on the final netlist (section 10)       no
==================================  ==============================================  ======

Each own check was seen to fail once: the clock report on the placed DEF
(12 misses, no tree), the SLVT share on a netlist of two SLVT cells in three
(66.7%), the flow check on the case above, and the scan flush on the broken
chain of the tests (9 mismatches). The scan flush now runs in the project's
simulator and took 11 seconds against 12 minutes before.

9. Runtime
==========

The stages took the times below on 6 threads.

================================  ==========
Stage                             Time
================================  ==========
Synthesis                         about 60 s
Floorplan                         16 s
Placement                         50 s
Clock trees and repair            1 min 35 s
Global routing and repair         48 s
Detailed routing                  28 s
Filler, final reports, GDS        36 s
Sign-off, 4 jobs                  over 90 min
================================  ==========

10. Not done
============

The items below are open after this run.

* The clock trees miss their insertion delay (section 3), and hold at FF
  misses by 2.6 ps on one scan input path (section 7).
* Sign-off's mutants had not ended when this record was written, so the run
  has no verdict yet, and a row for them, if one is needed, is not in the
  pending list.
* The equivalence job was run on the synthesized netlist only. Without a
  reset it ended after 14 minutes with no answer (exit 2, no relation found
  between the registers), and the job now names both resets and holds them
  for 4 cycles. It was not run on the final netlist, because sign-off had to
  run alone and ran past the time of this pass.
* ``make ci`` and ``make signoff`` were not run whole. From the stages above,
  CI takes about 15 minutes on 6 threads before the equivalence check, whose
  time on the final netlist is not known.
* Metal fill was not added, since the platform has no fill rules.
* Per-band density was not measured, and the revision B east edge that the
  floorplan check derives from this placement is 249.2 um, east of the
  237.5 um that the specification estimates.
