.. ===========================================================================
.. r14_push_serial_case.rst : the push-serial case on release 1.0
.. ===========================================================================

=========================================
R14 The push-serial case on release 1.0
=========================================

1. Run
======

The testbench's run ``+test=alias`` (commit c10f318) was run in the
simulator on release 1.0's RTL, rebuilt from ``rtl/release_1_0.patch``, and
on release 1.1's RTL of commit b556707. It trains a loop on thread 1 and
predicts it every cycle, so that lookups take every target access and the
trainings of thread 0 wait in the training queue. Call A commits on thread 0,
and call B is the 16th push after it, at A's position with A's serial. The
held trainings then write and B returns. Case 0 puts B's line in A's target
set with another tag, case 1 in another set, and case 2 gives B A's own line,
which must take the index. The run prints that the case was reached:

::

    alias case 0: A committed by cycle 2381 at position 0 serial 6, B holds the same link 16 pushes later
    alias case 0: WRITES held at 41 to cycle 2452, 0 lookups of the stream missed, 3 trainings released at cycle 2456
    alias case 0: late write slots counted (WRITES 44) by cycle 2476

2. Result
=========

On release 1.0's RTL the run fails at its first check, with 46 errors in
all. The first lines are:

::

    ERROR cycle 2538: alias case 0: WRITES 45 after the return of B, model 44 (B took an index that its call was not given)
    ERROR cycle 3078: unexpected call-target request: thread 0 line 06d41478f15 source 1
    ERROR cycle 3286: alias case 0: target A requested 0 times from its own signature
    ERROR cycle 3286: alias case 0: target entry of A overwritten with line 06d41478f15 by the write-back of B
    test alias: 46 bench errors, 0 model errors
    BENCH FAIL

Case 1 fails on its own as well, and case 2 passes on release 1.0, whose
behaviour is right where B's line is A's. On release 1.1's RTL all three
cases pass, as do the other eleven runs, in the simulator and in sign-off's
``bench`` check (16 of 16 items; coverage 99.71% of lines and 99.21% of
branches). The checks of the run were seen to fail on two bad inputs: an RTL
copy that ignores every late link fails case 2 (``WRITES 44 after the return
of B, model 45``), and a model with release 1.0's rule fails against release
1.1's RTL.

The same run on the final netlists of the layouts (``make alias-netlist
ECO=1``, with the kit's cell models from random register values) fails on
release 1.0's routed netlist of revision A with the same first line, and
passes on release 1.1's. The deliberate test bug
``tests/faults/push_serial_link.patch``, which puts release 1.0's link match
back, makes the run fail with the same 40 errors as release 1.0.

3. Not covered
==============

A newer entry that already holds an index from a tracker match, which
release 1.0 would also overwrite, is not reached by the run. The run uses
seed 1 and fixed target sets; with other values a signature collision could
break the hold of the trainings, and the run then fails as "scenario not
reached" rather than passing.
