.. ===========================================================================
.. integration.rst : Marjoram-IPF integration datasheet
.. ===========================================================================

================================
Marjoram-IPF integration notes
================================

1. Design
=========

Marjoram-IPF is the call-target instruction prefetcher of the server core's
front end. It is hardened once as a flat ASAP7 block with 40 SRAM macros,
runs at 1.18 GHz, and is placed once in each of the 96 cores. The block is
delivered in two outlines. Revision A is the full outline. Revision B gives
the instruction TLB a strip at the east side, and is placed and routed from
revision A's frozen scan netlist, so both revisions have the same logic, the
same scan chains and the same module, ``marjoram_ipf``. Either outline can
be used until the TLB's growth is decided.

What the block does at its ports and registers is given in the Marjoram-IPF
interface, and its internal operation in the Marjoram-IPF specification.
These notes give what the chip needs to place, clock, power, test and time
the block.

The notes describe release 2.1: release 2.0, a new layout of both
outlines from RTL, with two clock buffers of revision B's tree resized on
the routed layout (section 16).
The RTL holds the correction of the call-target stack's link match, the
control bit ``CTRL.ISSUE_OFF`` as ordinary logic with a scan register, and
the mended order of writes to one table entry (Marjoram-IPF specification,
sections 3.5 to 3.8 and 3.10). The constraints derate the macros' setup
and hold checks by 10%, as well as their delays. Both outlines keep
release 1.0's die, core, pins and pin order exactly, because the chip
floorplan holds them. The layout flow adds the spare cells of section 14
to each routed outline. The views are rebuilt from the checkout (section
13), and every figure names the run that gave it: run R23 for revision A,
whose files release 2.1 keeps, and for revision B run R25 where the
resizing changed a figure and R23 where it did not.

Releases 1.0 to 1.3 were one layout of release 1.0's RTL and the changes
made on it. Release 1.0 (commit a26173a, run R13) was the first layout,
release 1.1 (commit 5e01e08, run R16) corrected the stack's link match by
an ECO on the routed layouts, and release 1.1.1 (commit 5a661f0) held that
ECO as patches of release 1.0's sources. Release 1.2 (commit a159584, run
R19) added spare cells to the routed 1.1 layouts, and release 1.3 (commit
107a6c0, run R21) added ``CTRL.ISSUE_OFF`` in metal on those spares. The
scripts, patches and sign-off configurations of those releases stay in the
tree, and their targets run at commit 107a6c0.

2. Outlines
===========

Both outlines have their origin at the south-west corner of the die and the
same height. Revision B's east edge lies 23.652 um west of revision A's. The
figures of both are listed below, in um.

==================================  ===========================  ===========================
Figure                              Revision A                   Revision B
==================================  ===========================  ===========================
Die                                 265.842 x 190.350            242.190 x 190.350
Aspect ratio                        1.40                         1.27
Core                                (2.160, 2.160) to            (2.160, 2.160) to
                                    (263.682, 188.190)           (240.030, 188.190)
Utilization, design target          60%                          66%
Utilization, routed (run R23)       60.4%                        66.3%
Keep-out                            (114.048, 112.050) to        same place
                                    (129.048, 127.050)
==================================  ===========================  ===========================

The keep-out is the 15 x 15 um site of the core's process and thermal
monitor, fixed by the chip floorplan. It holds no cell or macro, and M1 to
M4 are blocked over it. The block routes its signals on M1 to M7, so the
abstract blocks M1 to M7 over the whole die, which also covers the keep-out.
M8 and M9 are left free for the chip grid. The layers are used as follows.

=========  ===========================================================
Layer      Use in the block
=========  ===========================================================
M1         Cell wiring and the supply followpins of every row
M2         Followpins and signal routing
M3 to M7   Signal routing
M4         Pins of the west and east edges
M5         Pins of the north and south edges
M5 to M7   Supply straps, with the M7 straps as the supply pins
M8, M9     Free for the chip
=========  ===========================================================

3. Pins
=======

Every signal pin is a rectangle of minimum width at the die edge. The west,
north and south pins of revision B have exactly the coordinates of revision
A. The east pins keep their order and their y, and move with the east edge.
The tables below are generated from the two routed layouts by
``make pin-table``.

.. include:: pins_generated.rst

4. Views
========

``make views`` writes the views of revision A to
``build/marjoram_ipf/views``, and ``make views REVISION=b`` those of
revision B to ``build/marjoram_ipf_b/views``. The files are named after the
build (``NAME`` below is ``marjoram_ipf`` or ``marjoram_ipf_b``), and every
view holds the module, macro or cell ``marjoram_ipf``. The netlist holds
the spare cells of section 14. The files are listed below.

============================  =========================================================
File                          Content
============================  =========================================================
``NAME.gds``                  Layout with the kit's layer map, top cell ``marjoram_ipf``
``NAME.lef``                  Abstract with every pin, obstructions on M1 to M7
``NAME.v``                    Final netlist with the scan chains
``NAME.spef``                 Parasitics, extracted as sign-off extracts them
``NAME_MODE_CORNER.lib``      Timing model, modes ``func`` and ``shift``, corners SS, TT, FF
``NAME_MODE_CORNER.sdc``      Boundary constraints of the same mode and corner
============================  =========================================================

The kit has one set of extraction rules, so the one SPEF serves all three
corners, as it does in sign-off. Each timing model is written in a session
that holds only its own corner, from constraints without the port drivers,
so that no arc counts the clock driver. The delay arcs of a model are
nominal and take the chip's derates like any cell. Its setup and hold
arcs already hold the block's own derates. The boundary constraints carry
the block's 5% derates, its drivers and loads (section 9), and the case
analysis of their mode.

The block's port budgets count from the clock at its registers (section 9),
which the chip cannot name. The boundary constraints therefore count each
port delay from the block's clock pin, with the latency of the block's
reference register at that corner added to the inputs and taken from the
outputs. The block's own timing credits each output path with the derate on
the clock path that its launching register shares with the reference
register (clock reconvergence pessimism). Each output's delays therefore
take the least such credit of the registers that launch into that output,
and none where an input port or the other clock reaches it, so that the
model is never more optimistic than the block. The header of each file
lists the latencies and the reference registers. In the wrapper of the
views check (section 13), each model under these constraints gives the port
slacks of each outline's own timing in its mode and corner within the
check's 5 ps (runs R23 and R25).

5. Clocks
=========

The block has two clocks. ``clk`` runs at 1.18 GHz (847 ps). ``axi_clk``
runs at 590 MHz (1694 ps) and is ``clk`` divided by two at the chip clock
generator. Both pins are on the south edge, 1.92 um apart (section 3).

The paths between the two domains are timed as synchronous single-cycle
paths. The rising edges of ``axi_clk`` must therefore reach its pin aligned
with every second rising edge of ``clk`` at its pin. The block's own trees
keep the mean arrival of the two clocks at their registers within 20 ps of
each other, and that offset is all that the paths between the domains were
closed with. Any offset between the two pins adds to it, so the chip must
balance both pins to the same arrival.

The port budgets count from the mean clock arrival at the block's
registers. The chip's tree must therefore reach the block's clock pins
earlier than the neighbours' registers by the block's mean insertion delay,
which is listed below with the other clock figures. The timing models carry
the same insertion delays as clock tree path arcs.

=======================================  ======  ======  ========  ===========  ========  ===========
Figure                                   Corner  Target  A clk     A axi_clk    B clk     B axi_clk
=======================================  ======  ======  ========  ===========  ========  ===========
Mean insertion delay, pin to registers   SS              256.8     268.6        244.7     252.5
Mean insertion delay, pin to registers   FF              177.9     166.4        166.1     156.8
Largest insertion delay                  SS      300     271.0     269.1        259.7     253.4
Largest insertion delay                  FF      300     189.1     167.0        179.8     157.5
Skew within the clock                    SS      30      26.1      1.5          27.3      1.9
Skew within the clock                    FF      30      19.6      1.2          23.0      1.7
Mean of ``axi_clk`` against ``clk``      SS      20      11.7                   7.8
Mean of ``axi_clk`` against ``clk``      FF      20      11.5                   9.3
=======================================  ======  ======  ========  ===========  ========  ===========

The figures are in ps, from the own clock report on the routed layout of
each revision with its extracted parasitics, run R23 for revision A and
R25 for revision B. Every figure meets its target. Each clock pin is
driven in the block's constraints by a ``BUFx4_ASAP7_75t_R``, the leaf
driver of the chip clock spine.

6. Resets
=========

Each clock domain has its own reset, ``rst_n`` for ``clk`` and
``axi_rst_n`` for ``axi_clk``, both active low. Each is synchronized inside
the block in assertion and in release, so the chip may assert and release
either one at any time, in any order, while the clocks run. A reset pulse
that is sampled low at a single edge still gives one cycle of reset.

Let edge A be the first rising edge of the domain's clock at which its reset
pin is sampled low, and edge B the first at which it is sampled high again.
The ``clk`` domain is in reset in the cycles that begin at edges A+2 to B+1,
and the ``axi_clk`` domain in those that begin at edges A+1 to B. What a
reset of one domain alone does is listed below.

====================  ================================================  ================================================
Seen at               ``rst_n`` alone                                   ``axi_rst_n`` alone
====================  ================================================  ================================================
Its own ports         ``fdp_req_ready``, ``l1i_req0_valid`` and         ``s_axi_awready``, ``s_axi_wready``,
                      ``l1i_req1_valid`` are low. Predicted calls and   ``s_axi_arready``, ``s_axi_bvalid`` and
                      commit records are ignored.                       ``s_axi_rvalid`` are low. A transfer in
                                                                        progress is abandoned without a response.
Its own state         Histories, queues, trackers, stacks,              The control registers return to their reset
                      expansions and counters clear. Requests taken     values.
                      but not sent are discarded.
The other domain      The control registers keep their values and       The ``clk`` domain keeps its state and runs
                      stay accessible. A counter access completes       on with the control registers' reset values.
                      with SLVERR, and ``STATUS.CLK_RESET`` reads 1.
After release         A 256-cycle initialization walk runs, with        An access presented in the first cycle is
                      ``STATUS.INIT_BUSY`` at 1. Fetch-directed         taken and answered normally.
                      requests pass during the walk. A fetch-directed
                      request in the first cycle is taken.
====================  ================================================  ================================================

No port takes a transfer while the logic behind it is in reset, and no
handshake completes in the first cycle of a reset. The block needs no
release sequence. Because assertion is synchronized too, a reset takes
effect only at edge A+2 of ``clk`` or edge A+1 of ``axi_clk``. At power-up
the clocks must therefore run while both resets are low, and the outputs
are undefined until then. The resets may then be released together or in
either order. Software programs ``CTRL`` and the context registers after
``axi_rst_n`` is released, because an ``axi_clk`` reset returns them to
their reset values. Lookups and training start once ``STATUS.INIT_BUSY``
reads 0. With ``scan_mode`` at 1 the synchronizers are bypassed and each
reset follows its pin (section 8). The cycle behaviour is given in the
Marjoram-IPF interface, section 7.

7. Power
========

The block has one supply, ``VDD``, with ground ``VSS``, at 0.70 V typical and
0.63 V at SS. Both rails run as M1 and M2 followpins along every row and as
M5, M6 and M7 straps. The M7 straps are the block's supply pins, listed in
section 3. They run north to south across the core at a 10.24 um pitch for
each rail, 26 of each in revision A and 24 in revision B.

The chip grid feeds the block from its M8 straps, which must cross every M7
strap of each rail at the following heights: ``VDD`` at y = 10 + 20k um and
``VSS`` at y = 20 + 20k um, for k = 0 to 8. The block's IR-drop figures are
taken with the supply fed at exactly those crossings, and the chip must
place a via stack at each. The figures are listed below.

=============================================  ======================  ===========  ===========  ===
Figure                                         Limit or basis          Revision A   Revision B   Run
=============================================  ======================  ===========  ===========  ===
Power in the sustained workload, TT, 847 ps                            143.5 mW     144.1 mW     R23
Current in each rail, workload, at 0.70 V                              205 mA       206 mA       R23
Current in each rail, plan estimate            200 mW at 0.70 V        285 mA       285 mA       none
Static IR drop, ``VDD``                        at most 2.5%            1.18%        1.32%        R23, R25
Static IR drop, ``VSS``                        at most 2.5%            1.36%        1.32%        R25
=============================================  ======================  ===========  ===========  ===

The plan estimate is that of the Marjoram-IPF specification, section 8.1.
The macros' Liberty views carry only their clock-edge energy, so every power
and drop figure adds 1.4 mW to each of the 24 ``fakeram7_256x32`` macros and
1.6 mW to each of the 16 ``fakeram7_128x64`` macros, all 40 counted as
active. The drop is measured from the M8 crossings down to the cells. The
chip's own drop down to those crossings comes on top of it, so the chip's
share of its total drop limit must leave the block's 2.5% free.

8. Scan
=======

Every register except the reset synchronizers is a scan flop. The 16 chains
are stitched by location, and revision B has revision A's chains flop by
flop. The register of ``CTRL.ISSUE_OFF`` is in chain 15, with the other
control registers. The chains are listed below, with the lengths of the
layout's chain file.

=======  ===========  ===============  ===============  ================
Chain    Clock        Registers        Input            Output
=======  ===========  ===============  ===============  ================
0 to 14  ``clk``      1,220 or 1,221   ``scan_in[n]``   ``scan_out[n]``
15       ``axi_clk``  88               ``scan_in[15]``  ``scan_out[15]``
=======  ===========  ===============  ===============  ================

The test pins are used as follows. ``scan_mode`` is held at 1 for the whole
test, which bypasses the reset synchronizers, and ``scan_en`` at 1 shifts
and at 0 captures. In functional mode both must be 0. Both clocks shift at
100 MHz with their rising edges aligned, so one load takes 1,221 cycles, or
12.21 us. In mode ``shift`` the scan ports and the resets are budgeted at
5 ns, and ``axi_rst_n`` reaches the five AXI4-Lite handshake outputs without
a register, through the bypass. The shift models and constraints of section
4 hold these paths.

9. Port timing budgets and loads
================================

Every budget below is the external delay that the chip may use, counted
from the mean clock arrival at the block's registers (section 5). Minimum
delays are 0. Setup is checked with 25 ps and hold with 8 ps of clock
uncertainty, with 5% derates early and late. The budgets are listed below,
in ps, by port group.

=============================================  ===========  ======  ======  ===================
Ports                                          Clock        Input   Output  Mode ``shift``
=============================================  ===========  ======  ======  ===================
``bp_call_*`` and ``fdp_req_*`` inputs         ``clk``      340                 as ``func``
``fdp_req_ready``                              ``clk``              340     as ``func``
``cmt_*``                                      ``clk``      465                 as ``func``
``l1i_req0_ready``, ``l1i_req1_ready``         ``clk``      380                 as ``func``
Other ``l1i_*``                                ``clk``              380     as ``func``
``s_axi_*``                                    ``axi_clk``  845     845     as ``func``
``rst_n``                                      ``clk``      423.5               5000
``axi_rst_n``                                  ``axi_clk``  847                 5000
``scan_en``, ``scan_mode``, chains 0 to 14     ``clk``      423.5   423.5   5000
Chain 15                                       ``axi_clk``  847     847     5000
=============================================  ===========  ======  ======  ===================

The block assumes the drivers and loads below at its pins.

==========================  ====================================================
Pins                        Driver or load
==========================  ====================================================
``clk``, ``axi_clk``        Driven by a ``BUFx4_ASAP7_75t_R``
Every other input           Driven by a ``BUFx2_ASAP7_75t_R``
Every output                10 fF, a neighbour's buffer input and about 50 um of wire
==========================  ====================================================

10. Estimates
=============

The SRAM macros have typical Liberty views only. Inside the block they are
timed at SS and FF from that view with a 10% derate, so every timing figure
that rests on a macro is an estimate. No port path starts or ends at a
macro. The inputs end at registers and clock gates, and the outputs start at
registers, so the arcs of the timing models and the port slacks of the
views check rest on the kit's cells alone. The power and IR-drop figures of
section 7 rest on the assumed macro power, and are estimates as well.

11. Sign-off coverage
=====================

Each revision is signed off on its own layout against the same targets.
Sign-off's DRC deck runs on a sample of the die's 10 um windows, at least 36
or a fifth of them, which the command draws in each run, so a rule broken
outside the sample would not be seen in one run. The chip's own DRC of the
merged layout covers the whole block. LVS and DRC treat the SRAM macros as
black boxes, because the kit gives them no layout.

Sign-off passed on revision A in run R23 and on revision B in run R25. The
worst setup slack at SS is +26.0 ps in revision A and +21.8 ps in revision
B, and the worst hold slack at FF +2.0 ps and +8.7 ps. Every own check
passes on both revisions.

12. Known weaknesses
====================

The known weaknesses of the block are listed below.

* The SRAM cells in the GDS are empty, because the kit has no layout of its
  SRAM macros. The chip must merge the macros' own layout.
* The macros' timing is typical only (section 10).
* In the sustained workload nearly every lookup hits, so a training finds
  few free target accesses. 2,940 trainings were dropped at the full
  training queue in a window of 6,100 cycles (run R23). Throughput is met,
  but training almost stops under that load.
* A call committed within two cycles of its prediction, or while its lookup
  waits behind a history replay, loses its recorded ways, and a call that
  retires before the replay reaches it gets no lookup. Both cost only
  training (Marjoram-IPF specification, sections 3.4 and 3.9).
* The bench's reference model has no lookup queue or slot contention.
* The DRC deck runs on a sample of windows (section 11).
* The views check compares each model's worst port slacks with the
  block's, not every path. The models read the hold from the scan inputs
  up to 0.6 ps better than the block does in revision A and up to 1.1 ps
  in revision B (run R23), within the check's 5 ps.
* Revision A's hold margin at FF is small (section 11). Its worst path
  runs from ``scan_in[2]`` to the first register of chain 2.
* Revision B's chains keep revision A's order across a placement of its
  own, so some scan hops and scan inputs run far, and revision B's flow
  times its scan inputs at their functional budget.
* The spares' stuck-at faults are untestable: 0.80% of the fault sites in
  revision A and 0.77% in revision B (run R23, Marjoram-IPF specification,
  section 10.4).

13. Rebuilding
==============

Both revisions and their views build from the checkout with the installed
tools. The tools behind each step are listed in the build tools document in
``tools/`` (Marjoram-IPF build tools, section 2). The targets are listed
below.

===========================  ==================================================================================
Command                      Result
===========================  ==================================================================================
``make final``               Revision A from synthesis to GDS, spares included, in ``build/marjoram_ipf``
``make final REVISION=b``    Revision B from revision A's scan netlist, spares included, in ``build/marjoram_ipf_b``
``make views``               Views of revision A (section 4), with ``REVISION=b`` of B
``make views-check``         The views check of revision A, with ``REVISION=b`` of B
``make spare-check``         The spare check of section 14, with ``REVISION=b`` of B
``make pin-compare``         Both revisions, then revision B's pins against revision A's
``make pin-table``           The pin tables of section 3, from both routed layouts
``make signoff``             Both revisions from a clean build, sign-off and every own check
===========================  ==================================================================================

The views check holds the LEF's pins to the routed layout by name, layer
and rectangle, the obstructions to M1 to M7 and the keep-out, the ports of
every Liberty and of the LEF to the netlist, and the GDS's top cell and
outline to the LEF. It then times each of the six models (modes func and
shift at SS, TT and FF) in a wrapper netlist under its boundary
constraints, each in a session that holds only its own corner, and compares
the worst setup and hold slack from the inputs and to the outputs with the
block's own timing of the routed layout in the same mode and corner, to
within 5 ps.

14. Spare cells
===============

Each outline carries spare cells for metal-only fixes (Marjoram-IPF
specification, section 10). ``make final`` adds them after detailed
routing and fill, and keeps the layout before them as ``unspared.def`` in
the build. No routed cell, pin or clock wire moves for them, and the
frozen table of revision A's sign-off holds every routed cell of the final
layout against ``unspared.def``. The spares stand in clusters of 13 cells,
each with its own two tie cells, and every spare, tie and tie net is named
``spare_c<N>_...``. The clusters of each band, and the units that they
serve, are listed below (run R23).

=====================  ==============================================================  ==========  ==========
Band                   Units served                                                    A           B
=====================  ==============================================================  ==========  ==========
West                   Input registers, fetch-directed queue, speculative histories    11          10
Signature channels     Signature table compare and way select                          26          27
Centre                 Committed histories, table controller, registers, counters      24          23
Target channel         Target table compare and victim                                 8           8
East                   Commit input, trackers, call-target stacks, issue               33          29
Total                                                                                  102         97
=====================  ==============================================================  ==========  ==========

Clusters at the core's east edge (8 in revision A, 7 in revision B) serve
the commit input and the ends of the trackers. Revision A holds 1,326
spares and 204 ties, 1.43% of its function cells, and revision B 1,261
spares and 194 ties, 1.38%. Every function cell lies within 30 um of a
spare of each combinational kind (at most 27.5 um in revision A and 27.8
um in revision B) and within 60 um of a spare flop (28.1 and 27.9 um).
The densest logic band with the spares is revision A's centre band at
55.2% and revision B's west band at 63.9%, under the 65% limit. The
spares add 188 nW of leakage in revision A and 179 nW in revision B at the
typical corner.

A metal-only change may use M1 to M7, as the block's own routing does, and
keeps every base layer (section 15.3). A used spare flop is clocked from a
``clk`` leaf net near it and stays out of the scan chains, so the chains
and the test program are unchanged.

15. Release 2.0
===============

Release 2.0 is laid out afresh from its RTL. The chip sees the die, core,
pins and pin order of every release since 1.0, and ``CTRL`` behaves as in
release 1.3.

15.1 Software
-------------

Software that drives the block writes ``CTRL`` with bit 1 set to stop the
block's own prefetches, of source 1 and 2, while lookups and training go
on, and clears it to resume from the trained tables. Fetch-directed
requests pass as before. The bit reads back, so a read of ``CTRL`` after
reset gives 0x000000F1 and with the bit set 0x000000F3. A write that sets
ENABLE or THREAD_EN must keep bit 1 as wanted, since the byte holds all
three fields. An ``axi_clk`` reset clears the bit. Releases before 1.3
read bit 1 as 0 and ignore it. The exact first and last cycle are given in
the Marjoram-IPF interface, section 6.1.

15.2 Masks and spares
---------------------

Release 2.0 is a new base-layer layout, so every mask of both outlines
changes against release 1.3. No metal change has used a spare of release
2.0, so every spare of section 14 is free.

15.3 Next change
----------------

The next metal-only change keeps ``base_layers`` in its frozen table
against release 2.1's final DEF of the same outline (section 16), with the
used spares' new connections excepted by name.

16. Release 2.1
===============

Release 2.1 changes revision B's layout alone. After detailed routing, the
layout flow resizes clock buffers where the spread of ``clk``'s register
arrivals is over 28 ps (Marjoram-IPF specification, section 6.2). In
revision B two buffers of the ``clk`` tree became smaller, BUFx24 to
BUFx12f and BUFx16f to BUFx10, and their nets were routed again, which
brings B's skew from 33.2 to 27.3 ps at SS (run R25). Revision A's spread
was within that aim, so its final DEF, netlist and GDS are release 2.0's.

For the chip nothing else changes: the die, core, pins, pin order,
function, registers and scan chains of both outlines are those of release
2.0, and revision B's spares have the same clusters by band, counts and
reach as in release 2.0 (run R25). Revision B's base layers change at the
two resized cells and the fill beside them, and its metal on their nets,
so its masks differ from release 2.0's there. Revision B's views are rebuilt
from the checkout (section 13). Its insertion delays and skew are those of
section 5, and its worst hold slack at FF is +8.7 ps, against +7.2 ps in
release 2.0.
