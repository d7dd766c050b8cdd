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

The notes describe release 1.3, which adds the control bit
``CTRL.ISSUE_OFF`` in metal alone to the routed layouts of release 1.2
(section 15). Its boundary, pins, clock trees and scan chains are those of
release 1.2, and the views of release 1.3 are the ones to hand off. The
views are rebuilt from the checkout (section 13), and every figure names
the run that gave it.

Release 1.2, commit a159584, is release 1.1 with spare cells added to both
routed layouts (section 14). Its boundary, pins, clock trees, scan chains
and function are those of release 1.1, and its timing is within 2 ps of
release 1.1's in every mode and corner (run R19).

Release 1.1.1, commit 5a661f0, changed only how the repository holds
release 1.1's change, as patches in ``eco/`` against release 1.0's
sources. Its layouts, views and figures are those of release 1.1 (commit
5e01e08, run R16), with byte-identical final DEFs and netlists.

Release 1.1 fixes the push-serial bug of release 1.0, by which a late
training could give a call-target stack entry a wrong target index and its
write-back could overwrite an unrelated target entry (Marjoram-IPF
specification, section 3.8). The fix was carried into both routed 1.0
layouts as an ECO. Nothing changes for the chip at the boundary: the
ports, pins and pin order, the outline and core, the macros, the supply
grid and feed points, the clock trees and the 16 scan chains are those of
release 1.0, flop by flop. The patch adds gates inside the east band, next
to the call-target stacks, and the timing models and figures of this
document are those of the 1.1 layouts. Release 1.0 is commit a26173a (run
R13).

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

``make views SPARES=1`` writes the views of release 1.2 of revision A to
``build/marjoram_ipf_spares/views``, and ``make views SPARES=1 REVISION=b``
those of revision B to ``build/marjoram_ipf_b_spares/views``. The files are
named after the build (``NAME`` below is ``marjoram_ipf_spares`` or
``marjoram_ipf_b_spares``; with ``ECO=1`` in place of ``SPARES=1``,
release 1.1's ``marjoram_ipf_eco`` or ``marjoram_ipf_b_eco``; with
neither, release 1.0's ``marjoram_ipf`` or ``marjoram_ipf_b``), and every
view holds the module, macro or cell ``marjoram_ipf``. The netlist of
release 1.2 holds the spares. They are listed below.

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
check's 5 ps (figures in runs R13 and R16). An earlier form of these constraints
gave every output only the credit of the clock trunk that all registers
share, and read revision B's output from ``committed_history[156]`` to
``scan_out[5]`` 5.2 ps worse than the layout (run R11): that register
shares one more level of the tree with the reference register, worth 4.9 ps
of credit.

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
Mean insertion delay, pin to registers   SS              247.9     254.4        249.7     260.2
Mean insertion delay, pin to registers   FF              169.3     161.4        170.2     161.5
Largest insertion delay                  SS      300     265.1     255.1        264.5     260.8
Largest insertion delay                  FF      300     186.5     161.9        185.5     162.3
Skew within the clock                    SS      30      28.3      1.6          27.2      1.7
Skew within the clock                    FF      30      27.6      1.3          26.0      1.5
Mean of ``axi_clk`` against ``clk``      SS      20      6.5                    10.5
Mean of ``axi_clk`` against ``clk``      FF      20      8.0                    8.7
=======================================  ======  ======  ========  ===========  ========  ===========

The figures are in ps, from the own clock report of run R16 on the routed
layout of each revision with its extracted parasitics. Each clock pin is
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
Power in the sustained workload, TT, 847 ps                            145.1 mW     144.9 mW     R16
Current in each rail, workload, at 0.70 V                              207 mA       207 mA       R16
Current in each rail, plan estimate            200 mW at 0.70 V        285 mA       285 mA       none
Static IR drop, ``VDD``                        at most 2.5%            1.32%        1.22%        R16
Static IR drop, ``VSS``                        at most 2.5%            1.44%        1.40%        R16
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
flop. Release 1.1's ECO adds no register, so its chains are release 1.0's.
The chains are listed below, with the lengths of the layout's chain file.

=======  ===========  ==========  ===============  ================
Chain    Clock        Registers   Input            Output
=======  ===========  ==========  ===============  ================
0 to 14  ``clk``      1,217 each  ``scan_in[n]``   ``scan_out[n]``
15       ``axi_clk``  87          ``scan_in[15]``  ``scan_out[15]``
=======  ===========  ==========  ===============  ================

The test pins are used as follows. ``scan_mode`` is held at 1 for the whole
test, which bypasses the reset synchronizers, and ``scan_en`` at 1 shifts
and at 0 captures. In functional mode both must be 0. Both clocks shift at
100 MHz with their rising edges aligned, so one load takes 1,217 cycles, or
12.17 us. In mode ``shift`` the scan ports and the resets are budgeted at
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

12. Known weaknesses
====================

The known weaknesses of the block are listed below.

* The SRAM cells in the GDS are empty, because the kit has no layout of its
  SRAM macros. The chip must merge the macros' own layout.
* The macros' timing is typical only (section 10).
* In the sustained workload nearly every lookup hits, so a training finds
  few free target accesses. 2,805 trainings were dropped at the full
  training queue in a window of 6,100 cycles. Throughput is met, but
  training almost stops under that load.
* A call committed within two cycles of its prediction, or while its lookup
  waits behind a history replay, loses its recorded ways, and a call that
  retires before the replay reaches it gets no lookup. Both cost only
  training (Marjoram-IPF specification, sections 3.4 and 3.9).
* The bench's reference model has no lookup queue or slot contention.
* Release 1.1's ECO spent setup margin on the path from the write broadcast
  through the stack's line compare: +20.2 ps at SS in revision A and +17.8
  ps in revision B (run R16), from +27.7 and +21.9 ps. Its repair used SLVT
  cells, 4.5% and 4.0% of cells against the 25% cap, and revision B's
  target channel reaches 64.9% of cell density against the 65% limit.
* The DRC deck runs on a sample of windows (section 11).
* The views check compares each model's worst port slacks with the
  block's, not every path. Revision A's models read the hold from
  ``axi_rst_n`` to its synchronizer 0.8 ps better than the block does
  (runs R13 and R16), within the check's 5 ps.
* Revision A's hold margin at FF is 1.6 ps, on the path from ``axi_rst_n``
  to the first stage of its synchronizer (runs R13 and R16), a path that
  the ECO of release 1.1 does not touch.
* Revision B's chains keep revision A's order across a placement of its
  own, so some scan hops and scan inputs run far, and revision B's flow
  times its scan inputs at their functional budget.
* Revision B's target channel holds no spare cluster, so up to 3,591 of
  its cells lie beyond 30 um of a spare of some kind, at most 35.7 um (run
  R19, section 14).
* The spares' stuck-at faults are untestable: 0.84% of the fault sites in
  revision A and 0.72% in revision B (Marjoram-IPF specification, section
  10.4).
* ``CTRL.ISSUE_OFF``'s register is outside the scan chains, so its logic
  is tested only through functional paths (Marjoram-IPF specification,
  section 11.4).
* Release 1.3 changes revision A's M6 and V5 masks as well as M1 to M5,
  because a tapped net had run on M6 (section 15.2).

13. Rebuilding
==============

Both revisions and their views build from the checkout with the installed
tools. The tools behind each step are listed in the build tools document in
``tools/`` (Marjoram-IPF build tools, section 2). The targets are listed
below.

=================================  ============================================================================================
Command                            Result
=================================  ============================================================================================
``make metal METAL=1``             Release 1.3 of revision A: release 1.2 and its metal change, in ``build/marjoram_ipf_metal``
``make metal METAL=1 REVISION=b``  Release 1.3 of revision B, in ``build/marjoram_ipf_b_metal``
``make views METAL=1``             Release 1.3 views of revision A (section 4), with ``REVISION=b`` of B
``make spares``                    Release 1.2 of revision A: release 1.1 and its spares, in ``build/marjoram_ipf_spares``
``make spares REVISION=b``         Release 1.2 of revision B, in ``build/marjoram_ipf_b_spares``
``make spare-check``               The spare check of section 14, with ``REVISION=b`` of B
``make final ECO=1``               Release 1.1 of revision A: release 1.0 and its ECO, in ``build/marjoram_ipf_eco``
``make final ECO=1 REVISION=b``    Release 1.1 of revision B, in ``build/marjoram_ipf_b_eco``
``make final``                     Release 1.0 of revision A from synthesis to GDS, in ``build/marjoram_ipf``
``make final REVISION=b``          Release 1.0 of revision B from revision A's scan netlist, in ``build/marjoram_ipf_b``
``make views SPARES=1``            Release 1.2 views of revision A (section 4), with ``REVISION=b`` of B
``make views-check SPARES=1``      The views check of revision A, with ``REVISION=b`` of B
``make pin-compare SPARES=1``      Revision B's pins against revision A's
``make pin-table``                 The pin tables of section 3, from both routed layouts
``make signoff``                   The four releases of both revisions from a clean build, sign-off and every own check
=================================  ============================================================================================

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

Release 1.2 adds spare cells to both outlines of release 1.1 for metal-only
fixes (Marjoram-IPF specification, section 10). Every cell, pin and clock
wire of release 1.1 stays in place, and the boundary, views and timing are
unchanged for the chip. The spares stand in clusters of 13 cells, each with
its own two tie cells, and every spare, tie and tie net is named
``spare_c<N>_...``. The clusters of each band, and the units that they
serve, are listed below (run R19).

=====================  ==============================================================  ==========  ==========
Band                   Units served                                                    A           B
=====================  ==============================================================  ==========  ==========
West                   Input registers, fetch-directed queue, speculative histories    11          10
Signature channels     Signature table compare and way select                          26          28
Centre                 Committed histories, table controller, registers, counters      25          24
Target channel         Target table compare and victim                                 10          0
East                   Commit input, trackers, call-target stacks, issue               35          29
Total                                                                                  107         91
=====================  ==============================================================  ==========  ==========

Revision B's target channel has no room for a cluster under the 65%
density limit, so its logic is served by clusters in the centre and east
bands at the sides of the target macros, within 36 um where the other
bands are within 30 um. Clusters at the core's east edge (6 in revision A,
7 in revision B) serve the commit input and the ends of the trackers.

A metal-only change may use M1 to M7, as the block's own routing does, and
keeps every base layer. Its sign-off configuration keeps ``base_layers``
in its frozen table against the final DEF of release 1.2 of the same
outline, with the used spares' new connections excepted by name. A used
spare flop is clocked from a ``clk`` leaf net near it and stays out of the
scan chains, so the chains and the test program are unchanged.

15. Release 1.3
===============

Release 1.3 adds the control bit ``CTRL.ISSUE_OFF`` (``CTRL`` bit 1, reset
0) to both outlines of release 1.2, made in the metal layers alone on the
spares of section 14 (Marjoram-IPF specification, section 11). No cell is
added, removed, moved or resized, and the boundary, pins, clock trees and
scan chains are release 1.2's.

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

15.2 Masks
----------

The change routes its nets on M2 to M5 in both outlines, with pin access on
M1. The masks that change, from a comparison of the release 1.2 and 1.3
GDS layer by layer, are listed below. Every base layer, cell and instance
is unchanged in both.

=========  =====================================  ==================
Outline    Masks that change                      Masks reused
=========  =====================================  ==================
A          M1 to M6, V1 to V5                     V6, M7 to M9, V7 to V9
B          M1 to M5, V1 to V4                     V5, M6 to M9, V6 to V9
=========  =====================================  ==================

In revision A the write strobe's net, which the change taps, had run on M6
and is routed again on M5 and below, and a neighbour moved by the router
took a new M5 to M6 via. The change records of both outlines are
``doc/metal_change_a.txt`` and ``doc/metal_change_b.txt``.

15.3 Spares left
----------------

Each outline used 12 spares (one flop, one inverter, one NOR2, four AO21,
three OA21 and two buffers). The spares left are listed below.

=======  =====  =====  =====  ====  ====  ====  =====  =====  ====  ====
Outline  inv    nand2  nor2   ao21  oa21  ao22  xor2   xnor2  buf   flop
=======  =====  =====  =====  ====  ====  ====  =====  =====  ====  ====
A        213    214    213    103   104   107   107    107    105   106
B        181    182    181    87    88    91    91     91     89    90
=======  =====  =====  =====  ====  ====  ====  =====  =====  ====  ====

The spares used at the south edge leave some cells farther from a free
spare of their kind than the plan's reach, because the used ones had served
them. The spare check prints these distances, and they are listed below.

=======  ===============  ====  ===================  ===========
Outline  Band             Kind  Cells beyond reach   Worst
=======  ===============  ====  ===================  ===========
A        Target channel   ao21  122 beyond 30 um     36.7 um
A        Target channel   oa21  39 beyond 30 um      32.6 um
B        Centre           ao21  819 beyond 30 um     41.6 um
B        Target channel   ao21  5 beyond 40 um       42.2 um
B        Target channel   buf   49 beyond 40 um      40.8 um
=======  ===============  ====  ===================  ===========

A further change near the south edge should take its AO21 functions from
NAND2 and inverter spares, which are left there.

15.4 Next change
----------------

The next metal change keeps ``base_layers`` against release 1.3's final DEF
of the same outline, and takes its spares from those left above. The
change records name the used spares, which the spare check allows off their
ties.

