.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis, cell count and THREADS
.. ===========================================================================

================================
R01 First synthesis and THREADS
================================

1. Run
======

The first integrated RTL (commit f13577d) was synthesized at 847 ps at the SS
corner with LVT and RVT cells, registers kept by name, with the flow's
constraints. The block was synthesized once for each value of ``THREADS``.

2. Result
=========

The counts below are the synthesis tool's own summary lines (cells include
registers, clock gates and the 40 macros).

=========  ========  =========  ==========  =================================
THREADS    Cells     Registers  Area (um2)  Worst slack, estimate of layout
=========  ========  =========  ==========  =================================
4          125,596   28,499     32,519      -80 ps
3          101,255   22,678     28,728      -89 ps
2          77,330    16,857     25,141      -62 ps
=========  ========  =========  ==========  =================================

At 4 threads the block is 57% over the planned 80,000 cells and beyond the
size at which the sign-off command fits this machine in one level. Each
thread adds about 24,000 cells, most of it in its signature unit (two
32-element histories and the in-flight queue), tracker and call-target
stack. ``THREADS`` is set to 2, which comes nearest 80,000, and the function
is kept whole. Threads 2 and 3 then keep fetch-directed prefetch only.

The ideal-clock report of the 4-thread run showed its worst path at -394 ps,
from the pending-write buffer count and the signature table's longest match
through the search launch to the address pins of all 16 target macros, 100 um
east of the signature band. The excerpt below is from that report::

    Startpoint u_table_ctrl.buffer_count[2]$_DFF_P_/CLK, rising edge of clk
       713.8501 v  _216140_/C -> Y (NOR3x1_ASAP7_75t_L)
      1166.3342 ^  _216141_/A2 -> Y (OAI21x1_ASAP7_75t_L)   fanout 16
      1166.3342   arrival at u_target_table.way_macro[0].u_sram.u_ram/addr_in[6]
       772.0000   required
      -394.3342   slack (violated)

3. Decision
===========

The pipeline keeps one stage for the floorplan to claim. The target access
takes it: SEL now registers the target address, enables and write data beside
the target macros (stage TADDR), and a predicted call reaches its first line
request in cycle 9, the required bound.
