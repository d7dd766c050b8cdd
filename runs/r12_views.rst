.. ===========================================================================
.. r12_views.rst : hand-off views of both outlines
.. ===========================================================================

==================================
R12 Hand-off views of both outlines
==================================

1. Run
======

``make views-check``, which first runs ``make views``, ran for each outline
among the own checks of run R11, on the layouts of commit fe8b0c1. The views
are built, not committed. Their sizes are listed below, in bytes.

===========================  ===========  ===========
View                         Revision A   Revision B
===========================  ===========  ===========
GDS                          134,011,468  134,886,546
Abstract LEF                 80,024       79,731
SPEF                         129,865,817  138,584,944
Netlist                      12,652,296   12,432,203
Liberty, func SS             1,178,993    1,212,222
Liberty, shift SS            1,196,717    1,229,814
Boundary SDC, func SS        5,409        5,411
===========================  ===========  ===========

The TT and FF models of each mode are within 2% of the SS model's size.

2. Excerpts
===========

Revision A's ``clk`` pin in the LEF, and revision B's ``cmt_valid``, moved
with the east edge::

    PIN clk
      ...
        LAYER M5 ;
          RECT  134.976 0 135 0.084 ;

    PIN cmt_valid
      ...
        LAYER M4 ;
          RECT  242.106 67.536 242.19 67.56 ;

An arc of revision B's SS model, the hold of ``cmt_valid`` against ``clk``::

    pin("cmt_valid") {
      direction : input;
      capacitance : 4.2157;
      ...
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;

3. Check
========

The views check passed on revision A, with every pin of the layout equal
in the LEF by name, layer and rectangle, M1 to M7 obstructed over the whole
die, the ports of every model equal to the netlist's, and the SS model in a
wrapper within 0.6 ps of the layout's port slacks. On revision B every part
passed but one figure of the timing comparison::

    FAIL timing setup to outputs at SS: layout +89.0 ps (...committed_history[156]$_DFF_P_/QN
         to scan_out[5]), model +83.8 ps, difference -5.2 ps, allowed 5

The model reads that path 5.2 ps worse than the layout, and the other three
figures agree within 0.2 ps. The cause is not found yet. The check was seen
to fail on ``tests/cases/views_bad``, whose LEF has one pin moved and whose
Liberty lacks one port. The TT and FF models and the shift models are not
compared in the wrapper.
