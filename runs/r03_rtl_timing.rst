.. ===========================================================================
.. r03_rtl_timing.rst : placed timing and the RTL changes it drove
.. ===========================================================================

==================================
R03 Placed timing and RTL changes
==================================

1. Runs
=======

After R02 the RTL was changed in four rounds, and after each the block was
synthesized and placed with ``make place`` from a clean checkout of the
commit on six pinned threads. Timing was read at SS on the placed database
with placement parasitics and ideal clocks, under the flow's constraints,
by a short session that lists the worst path of each endpoint family.

2. Causes and fixes
===================

R02 listed ten path families, all in the RTL. The first round shortened
the table controller's queues and pending-write buffer, moved the training
to C3 and C4, and split the signature unit's commit compare and the stack's
vector update over two cycles. Those families closed or fell below 70 ps,
but the synchronized reset then stood out. Its path below, from the
placement of commit 1b7b891 plus those changes, shows a tree of some 670 ps
and the reset entering the logic five gates before the data pin::

      52.0  DFFHQNx1   (128.52,47.79)   u_reset_clk.stage2$_DFF_P_/QN
     720.0  BUFx4f     (159.73,51.30)   _047808__complement_tree_0_163_buffer/Y
     763.8  AND2x2     (183.28,47.52)   _122933_/Y
    1067.3  AO221x2    (188.30,80.19)   _134918_/Y
    1082.4  SDFHx2     (230.96,107.73)  u_target_table.lk_line[16]$_DFF_P_/D

The synchronized ``clk`` reset is now registered once more beside each
unit, and each unit's handshake gates take the same copy (commit 46ec057).
The domain follows ``rst_n`` three edges later instead of two, which the
specification and the bench follow. The next placement showed the
initialization flag and the thread enables crossing the die, which got
copies and a register stage (commit cdcb11b), and the fetch-directed port
logic placed away from its pins (commit cf05d06).

3. Result
=========

The figures of each placement are listed below (SS, ideal clocks).

==========================  ==========  ==========  =============================================
Commit                      WNS         TNS         Worst family
==========================  ==========  ==========  =============================================
0f5ebff (R02)               -257 ps     -324 ns     Training signatures to the tracker's compare
1b7b891 with first round    -302 ps     -392 ns     Synchronized reset tree
46ec057                     -228 ps     -179 ns     ``init_busy`` to the training queue
cdcb11b                     -194 ps     -50 ns      Lookup-queue head to the signature macro address
==========================  ==========  ==========  =============================================

The families left at cdcb11b are the SLOT stage's address path (-194 ps),
the recorded ways written back across the die (-185 ps) and the commit
element into the signature units' replay state (-152 ps). Each is a single
long route after a short mux, and none is yet within the 42 ps that the
trial-netlist step allows.
