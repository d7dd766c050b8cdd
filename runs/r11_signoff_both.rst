.. ===========================================================================
.. r11_signoff_both.rst : sign-off of both outlines
.. ===========================================================================

==============================
R11 Sign-off of both outlines
==============================

1. Run
======

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit
fe8b0c1, pinned to 8 cores. It rebuilt revision A from the RTL in 4 minutes
and revision B from A's scan netlist in 7, and ran the sign-off command on
revision A with 4 jobs and ``--record`` in 1 hour 36 minutes. The run was
then stopped by mistake: a stop meant for the sign-off of revision B took the
whole recipe with it, before B's sign-off began. The rest of the recipe ran
by hand in the same checkout and build: every own check of each outline,
the pin comparison and the four-state runs, in 12 minutes 25 seconds. The sign-off
command had run on revision B's layout of that build meanwhile, from a
second clean checkout of the same commit, with 3 jobs and ``--record``
(R11-B). The record, ``runs/signoff.csv``, holds revision A's rows as the
first run wrote them and revision B's as the second wrote them.

2. Scan input of revision B
===========================

Partial sign-off runs on the layouts of commit fc66a76, with the checks that
give the recorded figures, came first. Revision A passed them. Revision B
failed the slack check in mode func at SS::

    FAIL  slack        35 of 36 items passed, 1354 s
            fail setup/func/SS: -0.000117 ns (at least 0), scan_in[7] to
            g_thread[0].g_active.u_signature.committed_history[431]$_DFF_P_/SI

The path runs from the port through an input buffer and three repair
buffers to the first register of chain 7, 312 ps of its 423.5 ps budget
after the port delay. The flow bounds the test inputs at the shift period,
because they act only in test, so its repair never saw this path, while the
sign-off mode func times each scan input to the first register of its
chain. In revision A each chain starts beside the south pins, where it was
drawn. Revision B keeps A's chains across a placement of its own, and the
first register of chain 7 lies in the signature unit of thread 0.

Revision B's flow now times the scan inputs at their budget. Timing them in
revision A as well changed no setup figure, but left the hold of a scan
input at -0.6 ps in the flow's final report, and at -2.8 ps with a hold
margin of 10 ps in place of 5 (``scan_in[1]`` to the first register of
chain 1 at FF). Revision A therefore keeps the bound, and its layout is that
of R10. The figures of revision B before and after are listed below, as the
flow's own on extracted wires.

=====================================  =============  =============
Figure, revision B                     fc66a76        fe8b0c1
=====================================  =============  =============
Setup at SS, flow                      +12.3 ps       +15.6 ps
Hold, flow                             +5.1 ps        +6.7 ps
``scan_in[7]`` setup, sign-off, SS     -0.1 ps        met
``axi_clk`` against ``clk``, SS        8.1 ps         11.0 ps
Largest logic band density             63.9%          64.1%
=====================================  =============  =============

3. Result
=========

The sign-off command passed on both outlines, every mode at every corner::

    SIGNOFF PASS marjoram_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS marjoram_ipf_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B's worst setup path at SS is no longer a scan input, so the path
from ``scan_in[7]`` has more than the 21.9 ps of the worst. Its frozen check
found no change of logic against the scan netlist (``frozen logic 0
changes``). The main figures are listed below. IR drop and power rest on
the assumed macro power, and slacks on paths through a macro on its typical
view, so those are estimates.

=====================================  ==============  ==============
Figure                                 Revision A      Revision B
=====================================  ==============  ==============
Setup at SS                            +27.7 ps        +21.9 ps
Hold at SS, FF                         +30.6, +1.6 ps  +29.5, +6.4 ps
Static IR drop, VDD, VSS               1.32%, 1.44%    1.22%, 1.40%
Power in the workload, TT              144.9 mW        144.7 mW
DRC windows drawn, violations          108 of 540, 0   100 of 500, 0
LVS opens, shorts                      0, 0            0, 0
Mutants caught                         28/30, 19/20    28/30, 19/20
Line, branch coverage                  99.7%, 99.0%    99.7%, 99.0%
Wire length                            815,539 um      853,282 um
=====================================  ==============  ==============

Revision A's hold at FF, +1.6 ps, is on the path from ``axi_rst_n`` to the
first stage of its synchronizer. Revision B has 5% more wire than revision
A.

4. Own checks
=============

Every own check passed on both outlines but one. The lines below are from
the recipe's log.

=====================================  ==============  ==============
Check                                  Revision A      Revision B
=====================================  ==============  ==============
Flow check                             PASS            PASS
Supply feed points                     PASS            PASS
Equivalence with the RTL               EQUIVALENT      EQUIVALENT
Clock report, SS and FF                PASS            PASS
SLVT share                             2.2%            1.6%
Floorplan check                        PASS            PASS
Scan check, B against A's chains       PASS            PASS
Band density                           PASS            PASS
Scan flush                             20,874 bits     20,874 bits
Views check                            PASS            FAIL, 5.2 ps
=====================================  ==============  ==============

The pin comparison passed (``PIN COMPARE PASS: 141 west, 96 north, 97
east, 150 south``), and so did both four-state runs. The floorplan check's
comparison with revision A's outline was seen to fail once, with the empty
die of ``tests/cases/floorplan_aspect_bad.def`` taken as revision A::

    MISS die height 190.350 um, revision A's is 186.300 um

Revision B's views check failed on one figure::

    FAIL timing setup to outputs at SS: layout +89.0 ps (g_thread[0].g_active.u_signature.committed_history[156]$_DFF_P_/QN
         to scan_out[5]), model +83.8 ps, difference -5.2 ps, allowed 5

The timing model is the pessimistic side here, and the other three figures
agree within 0.2 ps. The cause is not found, and the miss stands in
``signoff/pending``. ``make ci`` was not run on this commit, and no run was
made with ``--release``.
