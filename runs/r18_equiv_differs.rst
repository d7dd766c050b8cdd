.. ===========================================================================
.. r18_equiv_differs.rst : release 1.1 against release 1.0's RTL, decided
.. ===========================================================================

=====================================================
R18 Proof that the 1.1 layouts carry the change
=====================================================

1. Cause
========

``make equiv-1.0 ECO=1`` must show that release 1.1's final netlist differs
from release 1.0's RTL. In R15 it ran the proof job of ``make equiv``
(mode replace, from eight ticks of reset, registers free), which ended
``INCONCLUSIVE (exit 2)`` with the 588 changed endpoints undecided: a
difference needs a training held back while sixteen calls are pushed, far
deeper than the search reaches from reset. The check also looked for the
text ``NOT EQUIVALENT``, where this eqcheck prints ``NOT-EQUIVALENT``, so
even a found difference would have failed it.

2. Fix
======

The reference that the proof reads already names every register as the
netlist's flop of the same RTL bit. A second job pairs them by that name
and compares each flop's next state from the first frame (``registers:
paired``, ``mode: strict``), so a changed next-state function shows at its
own register. ``make equiv-1.0`` now runs two proofs with it on the final
netlist: equal to release 1.1's RTL, which shows that the pairing is exact,
then different from release 1.0's RTL, where the check passes only on exit
1 with the verdict ``NOT-EQUIVALENT`` and every reported point in a
call-target stack (``g_commit[N].g_active.u_call_stack.``).

3. Results
==========

Both outlines' release 1.1 netlists, byte-identical to R17's, were run at
commit 61c9e3d on 8 cores.

======================================  ======================  ======================
Proof                                   Revision A              Revision B
======================================  ======================  ======================
Against release 1.1's RTL, paired       EQUIVALENT, 23.9 s,     EQUIVALENT, 27.5 s,
                                        40,075 points           40,075 points
Against release 1.0's RTL, paired       NOT-EQUIVALENT, 13.6 s  NOT-EQUIVALENT, 10.7 s
Whole target (``make equiv-1.0``)       43 s, PASS              43 s, PASS
======================================  ======================  ======================

Both differences were reported at the same point::

    the designs differ at g_commit[0].g_active.u_call_stack.g_entry[0].has_index$_DFFE
    in frame 1; suspect cell eco_g2367 (AND2x6_ASAP7_75t_SL)
    EQUIV DIFFERS PASS: 1 differing points, all matching '^g_commit\[[0-9]+\]\.g_active\.u_call_stack\.'

The suspect cell belongs to the ECO's patch. The check was seen to fail on
two bad inputs on revision A: against release 1.1's own RTL (``EQUIV
DIFFERS FAIL: exit 0, verdict EQUIVALENT, no difference shown``), and
with a pattern that names the issue unit instead of the call stacks
(``EQUIV DIFFERS FAIL: 1 differing points, 1 outside '^u_issue\.'``).

4. Not run or not met
=====================

eqcheck reports the differences near the first one it finds, so the proof
shows that the change is in each layout and lies in the call stacks, not
that each of the 588 changed endpoints differs. The paired proof against
release 1.1's RTL was not added to ``make equiv``, whose proof from reset
stays as it was. The new target was added after release 1.1.1 and is not
part of R17's ``make signoff``.

``make ci`` on a clean checkout of commit 0b2fb91 with an empty home folder
ran ``make equiv-1.0`` on both outlines (``EQUIV DIFFERS PASS`` twice) and
passed in 1,074 s.
