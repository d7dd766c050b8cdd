.. ===========================================================================
.. r05_head_timing.rst : routed timing of the latest RTL
.. ===========================================================================

===================================
R05 Routed timing of commit 91ff5da
===================================

1. Run
======

The RTL of commit 91ff5da, which holds every timing change of R03 and the
fetch-directed port register that R04 lacked, was taken to GDS with
``make final`` on 8 pinned threads, and sign-off's ``slack``,
``electrical``, ``clocks`` and ``structure`` checks ran on the result. The
flow's final check and the equivalence job ran as well.

2. Result
=========

The worst slacks of sign-off's timing, on extracted wires with 5% derates
and the uncertainties, are listed below.

=======  ======  ============  ===========
Mode     Corner  Setup slack   Hold slack
=======  ======  ============  ===========
func     SS      +22.2 ps      +20.1 ps
func     FF      +252.5 ps     +0.9 ps
shift    SS      +3,794 ps     +20.1 ps
shift    FF      +3,970 ps     +0.9 ps
=======  ======  ============  ===========

Synthesis gave 77,120 cells with 18,348 registers. The flow's final check
passed with no unconstrained endpoint, unmatched constraint, illegal macro,
unconnected supply, unrouted net or router violation, and read +16.9 ps of
setup and +4.3 ps of hold. Sign-off's structure check passed with the 45
unused interface bits listed, and the electrical check passed. R04's hold
miss of 2.6 ps on a scan input is gone in this layout, so its pending rows
were removed.

The equivalence job of the final netlist against the RTL was still
searching after 1,000 s and was stopped with no answer. It is left out of
``make ci`` and stands in the pending list.
