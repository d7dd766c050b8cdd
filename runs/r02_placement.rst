.. ===========================================================================
.. r02_placement.rst : die at 60% placed, chains, trees and early sign-off
.. ===========================================================================

=======================================
R02 Placement at the 60% die and chains
=======================================

1. Run
======

The RTL with the TADDR stage, the commit element hashed at the east edge and
the reset bypass as kit cells was synthesized, floorplanned and placed with
``make synth floorplan place`` on 8 pinned threads. The issue unit's skid
registers were being written at the time, so the run took the RTL as it stood
in the working tree. Timing was read at SS on the placed database with ideal
clocks and placement parasitics, under the flow's constraints. The sign-off
command's early checks then ran on the placed DEF.

2. Changes to the flow
======================

The die is now as tall as the target column needs and as wide as 60% of the
placed design needs (section 7 of the specification). The first placement
had sized it from the scan netlist alone at a fixed 1.4:1, which gave 54% at
the floorplan and 56% placed. Stacked macros stand 1.008 um apart, so that
their pins lie on M4 tracks, and the columns end 1 um from the core edge.

The north pins moved from x = 212 to 238 um to x = 206.6 to 229.4 um,
because revision B's east edge comes to 237.5 um, not 245 um as estimated.

Global placement's repair had buffered ``scan_en`` as chains of up to 29
buffers. A hook after global placement now removes those buffers and builds
a tree by bisection of the loads, 24 loads a buffer, and then stitches 16
scan chains by location. Chains 0 to 14 hold 1,140 or 1,141 ``clk``
registers each, and chain 15 holds the 87 ``axi_clk`` registers. The reset
synchronizers' scan bypass cells are kept as written in synthesis and in
layout.

3. Result
=========

The figures of the first placement and of this run are compared below.

======================================  ====================  ====================
Figure                                  R01 first placement   R02
======================================  ====================  ====================
Die (um)                                269.136 x 192.240     260.658 x 186.300
Aspect ratio                            1.40                  1.40
Utilization, placed                     56%                   60.0%
Worst setup slack at SS                 -354 ps               -257 ps
Total negative slack                    not recorded          -324 ns
Failing endpoints                       not recorded          4,467
Worst hold slack at SS, ideal clocks    not recorded          +0.7 ps
Final placement overflow                0.100                 0.099
``scan_en`` tree                        29 levels             3 levels, 1,092 buffers
======================================  ====================  ====================

The failing paths fall into the families below, by the worst path of each.
Stages count cell outputs, and the wire is the Manhattan length along the
path's pins.

==================================================================  =======  ======  ========  =====================================================
Start to end                                                        Slack    Stages  Wire      Cause
==================================================================  =======  ======  ========  =====================================================
``u_signature.previous_sets`` to ``u_tracker.tk_lengthen``          -257 ps  17      399 um    Lengthen compare from the west band to a tracker
``u_table_ctrl.buffer_count`` to ``u_table_ctrl.train_slot``        -212 ps  24      407 um    Training queue load behind the pending-write count
``u_commit_in.sig_cm_element`` to ``u_signature.spec_tags``         -203 ps  27      272 um    Commit element to history repair, fold and tags
``u_signature.entry.element`` to ``u_signature.replay_active``      -198 ps  22      104 um    In-flight queue compare and repair decision
``u_table_ctrl.buffer_count`` to ``u_target_table.access_set``      -178 ps  18      283 um    SEL forwarding into the target access registers
``u_table_ctrl.forward_match`` to ``u_sig_table.access_tset``       -166 ps  13      321 um    Forwarding match to the signature write data
``u_reset_clk.stage2`` to ``u_signature.recent0_ways``              -165 ps  22      416 um    Reset through synthesized inverters and repair chains
``u_call_stack.top_line`` to ``u_call_stack.g_entry.vector``        -159 ps  27      155 um    Line distance compare and vector update
``u_target_table.decide_age`` to ``u_table_ctrl.buffer_slot``       -144 ps  16      180 um    Search decision into the pending-write buffer
``u_signature.lookup_valid`` to ``u_table_ctrl.lookup_slot``        -142 ps  22      230 um    Lookup request into the lookup queue, 896 endpoints
==================================================================  =======  ======  ========  =====================================================

The commit element's second register copy was placed at x = 131 um, midway
between the ``cmt_`` pins and the signature units, so the east-edge hash
did not shorten the path to the histories. Most families carry 17 to 27
stages, beyond the 20 to 25 levels a stage allows, and cross 200 to 400 um.
They are RTL fixes. The synchronized ``clk`` reset leaves the synchronizer
through synthesized inverters, so the reset tree hook finds only two loads
on the bypass output and the reset keeps repair's chains of 16 buffers.

4. Early sign-off
=================

The first early run passed lock, placement (taps), constrained and
exceptions, and failed sdc on ports that no ``[[timing.port]]`` entry
covered::

    fail input_delay/func: axi_rst_n, scan_in[15]: no [[timing.port]] gives input_ns
    fail output_delay/func: fdp_req_ready: no [[timing.port]] gives output_ns
    fail driver/func: axi_clk, clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: fdp_req_ready, l1i_req0_line[10], ... no [[timing.port]] gives load_ff (the SDC has 10)

The same four items failed in mode shift, where the locked entries do not
apply. The sign-off configuration now gives the project's budgets for the
resets, scan ports and ``fdp_req_ready``, repeats the functional budgets for
mode shift, and names the drivers and the output load of the constraints.

5. Scan
=======

The scan check follows every chain of the placed DEF from ``scan_in`` to
``scan_out`` and passed, with the lengths above. It failed on the floorplan's
DEF, whose chains are not yet stitched. The shift simulation flushed all 16
chains of the placed netlist with the kit's cell models and passed, with
19,589 bits checked in 11 minutes 50 seconds. It failed on the broken-chain
case of the tests, in which chain 5 skips a register::

    MISMATCH chain 5 cycle 1: scan_out 1, expected 0
    SCAN FLUSH FAIL: 304 bits checked, 9 mismatches

6. Not checked
==============

Clock tree, routing and extraction were not run, so the slack above rests on
ideal clocks and placement estimates, and on the macros' typical views. The
per-band density of both revisions was not measured.
