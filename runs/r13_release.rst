.. ===========================================================================
.. r13_release.rst : release 1.0, make signoff with --release
.. ===========================================================================

=======================================
R13 Release 1.0 from a clean checkout
=======================================

1. Run
======

``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean checkout of commit
a26173a, with an empty build folder, from 06:14 to 07:45 (1 hour 31
minutes). It rebuilt revision A from the RTL (4 minutes) and revision B from
A's scan netlist (3.5 minutes), ran the sign-off command with ``--release`` on
revision A on cores 8-14 (72 minutes) while revision B was laid out and
signed off on cores 0-7 (72 minutes), both at four jobs, and then ran every
own check of both outlines, the pin comparison and the four-state runs (12
minutes). The recipe ended with exit status 0.

Two changes came before it, both found by reading the views check of R11:

* Commit 632d9a0. The boundary constraints of the views gave every output
  only the derate credit of the clock trunk that all registers share. The
  block's own timing credits each output path with the clock path that its
  launching register shares with the reference register. Revision B's
  output from ``committed_history[156]`` to ``scan_out[5]`` shares one more
  level of the tree (credit 13.991 ps in the layout's path, 9.072 ps in the
  constraints), which is the 4.9 ps of the 5.2 ps miss; the rest is the data
  arrival (0.3 ps). Each output now takes the least credit of the registers
  that launch into it. Before and after, on revision B's layout of
  fe8b0c1::

      before  FAIL timing setup to outputs at SS: layout +89.0 ps, model +83.8 ps, difference -5.2 ps, allowed 5
      after   PASS timing func SS setup to outputs: layout +89.0 ps, model +88.7 ps, difference -0.3 ps, allowed 5

* Commit a26173a. The views check compared the func model at SS only. It
  now compares all six models (func and shift at SS, TT and FF), each
  against the layout timed in the same mode with only that corner loaded.

Commit a5e1d6c ran revision A's sign-off beside revision B's flow and
sign-off, which took the recipe from about 3 hours 15 minutes (R11) to 1
hour 31 minutes.

2. Sign-off
===========

Both outlines passed with ``--release``, every mode at every corner, and
each run's main figures were within 2% of ``runs/signoff.csv`` (the
``record`` check, 27 of 27 items)::

    SIGNOFF PASS marjoram_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS marjoram_ipf_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true`` and an empty list of checks not run.
The layouts equal those of R11: every figure below is the same as R11's.
Figures marked (e) rest on the macros' typical-only timing views or on the
assumed macro power, and are estimates.

=====================================  ==============  ==============
Figure                                 Revision A      Revision B
=====================================  ==============  ==============
Setup at SS (e)                        +27.7 ps        +21.9 ps
Hold at SS, FF (e)                     +30.6, +1.6 ps  +29.5, +6.4 ps
Static IR drop, VDD, VSS (e)           1.32%, 1.44%    1.22%, 1.40%
Power in the workload, TT (e)          144.9 mW        144.7 mW
Die area                               50,603 um2      46,101 um2
DRC windows drawn, violations          108 of 540, 0   100 of 500, 0
LVS opens, shorts                      0, 0            0, 0
Frozen logic against A's scan netlist  n/a             passed
Mutants caught                         28/30, 19/20    28/30, 19/20
Line, branch coverage                  99.7%, 99.0%    99.7%, 99.0%
Wire length                            815,539 um      853,282 um
=====================================  ==============  ==============

The DRC deck ran on a sample of the die's windows that the command draws
(``note: the deck ran on 108 of the die's 540 windows``). The mutants that
survive are those of R11 (2 and 21 of the draw over all modules, 92 of the
control draw).

3. Own checks
=============

Every own check passed on both outlines. The lines below are from the
recipe's log.

=====================================  ==============  ==============
Check                                  Revision A      Revision B
=====================================  ==============  ==============
Flow check                             PASS            PASS
Supply feed points                     234 a rail      216 a rail
Equivalence with the RTL               EQUIVALENT      EQUIVALENT
Clock skew, insertion at SS            27.8, 264.7 ps  27.5, 264.5 ps
``axi_clk`` against ``clk``, SS, FF    7.0, 7.6 ps     11.0, 8.4 ps
SLVT share                             2.2%            1.6%
Floorplan check, utilization           PASS, 60.08%    PASS, 65.58%
Scan check, B against A's chains       PASS            PASS
Largest logic band density             60.6%           64.1%
Scan flush                             20,874 bits     20,874 bits
Views check, 24 timing figures         PASS            PASS
=====================================  ==============  ==============

The pin comparison passed (``PIN COMPARE PASS: 141 west, 96 north, 97
east, 150 south``), and so did both four-state runs (``four-state reset:
BENCH PASS``, ``four-state axi: BENCH PASS``).

The views check's largest differences between a model and the layout were
on revision A: setup in mode shift, where the worst path is the
asynchronous one from ``axi_rst_n`` to ``s_axi_rvalid`` (model 1.1 ps
worse), and hold from the inputs at every corner (model 0.8 ps better, on
``axi_rst_n`` to the first stage of its synchronizer). That one is on the
optimistic side, within the 5 ps allowed. Two lines of the check::

    PASS timing func FF hold from inputs: layout +3.5 ps (axi_rst_n to u_reset_axi.stage1$_DFF_P_/D), model +4.3 ps, difference +0.8 ps, allowed 5
    PASS timing func SS setup to outputs: layout +89.0 ps (g_thread[0].g_active.u_signature.committed_history[156]$_DFF_P_/QN to scan_out[5]), model +88.7 ps, difference -0.3 ps, allowed 5

The first is revision A's, the second revision B's. No worst port path
meets a macro, so none of the 48 figures is an estimate.

4. What was not run
===================

``make signoff`` does not run ``make ci``. The DRC deck ran on the sample of
windows above, not on the whole die. The SRAM cells of the GDS are empty,
since the kit has no layout of its macros.
