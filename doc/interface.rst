.. ===========================================================================
.. interface.rst : Marjoram-IPF ports, transfers and registers
.. ===========================================================================

==========================
Marjoram-IPF interface
==========================

1. Design
=========

Marjoram-IPF takes predicted calls from the branch predictor and commit
records from the back end, and sends line prefetch requests to the L1I. It
also passes the fetch-directed line stream to the same L1I port, and has an
AXI4-Lite slave for its control registers and counters. The internal
algorithm is given in the Marjoram-IPF specification. This document gives
what is seen at the ports and registers.

The block has two clocks, ``clk`` (847 ps) and ``axi_clk`` (1694 ps, ``clk``
divided by two with rising edges aligned). Every port except the AXI4-Lite
slave belongs to ``clk``. Each domain has its own reset.

Cycles are counted in periods of the port's clock. A value is said to be in
cycle n when it is sampled at the rising edge that ends cycle n. A transfer
happens at a rising edge, and belongs to the cycle that the edge ends.

The sizing parameter ``THREADS`` (4, range 2 to 4) is the number of threads
with their own history, stack and tracker. Thread fields are always 2 bits.
Predicted calls and commit records of threads numbered ``THREADS`` and above
are ignored, and fetch-directed requests of every thread pass.

2. Ports
========

Addresses are 48-bit virtual addresses. PC and target fields carry bits
``[47:2]``, and line fields carry bits ``[47:6]``. The ports are listed below
by edge of the block.

2.1 West edge
-------------

The west edge carries the predicted calls and the fetch-directed requests.

======================  ===  =====  =====  ===============================================
Name                    Dir  Width  Clock  Meaning
======================  ===  =====  =====  ===============================================
``bp_call_valid``       in   1      clk    A predicted call is present
``bp_call_thread``      in   2      clk    Thread of the call
``bp_call_pc``          in   46     clk    Call site, address bits ``[47:2]``
``bp_call_target``      in   46     clk    Predicted target, address bits ``[47:2]``
``fdp_req_valid``       in   1      clk    A fetch-directed line request is present
``fdp_req_ready``       out  1      clk    The block can take a fetch-directed request
``fdp_req_thread``      in   2      clk    Thread of the request
``fdp_req_line``        in   42     clk    Line address, bits ``[47:6]``
======================  ===  =====  =====  ===============================================

2.2 North edge
--------------

The north edge carries the two L1I prefetch slots. Slot 1 has the same five
ports with ``req1`` in place of ``req0``.

======================  ===  =====  =====  ===============================================
Name                    Dir  Width  Clock  Meaning
======================  ===  =====  =====  ===============================================
``l1i_req0_valid``      out  1      clk    Slot 0 holds a line request
``l1i_req0_ready``      in   1      clk    The L1I can take the request of slot 0
``l1i_req0_thread``     out  2      clk    Thread of the request
``l1i_req0_line``       out  42     clk    Line address, bits ``[47:6]``
``l1i_req0_source``     out  2      clk    Source of the request (section 4)
``l1i_req1_valid``      out  1      clk    Slot 1 holds a line request
``l1i_req1_ready``      in   1      clk    The L1I can take the request of slot 1
``l1i_req1_thread``     out  2      clk    Thread of the request
``l1i_req1_line``       out  42     clk    Line address, bits ``[47:6]``
``l1i_req1_source``     out  2      clk    Source of the request (section 4)
======================  ===  =====  =====  ===============================================

2.3 East edge
-------------

The east edge carries the commit records.

======================  ===  =====  =====  ===============================================
Name                    Dir  Width  Clock  Meaning
======================  ===  =====  =====  ===============================================
``cmt_valid``           in   1      clk    A commit record is present
``cmt_thread``          in   2      clk    Thread of the record
``cmt_kind``            in   2      clk    0 line, 1 call, 2 return, 3 ignored
``cmt_pc``              in   46     clk    Call site of a call, address bits ``[47:2]``
``cmt_target``          in   46     clk    Target of a call, or the line of a line record in bits ``[47:6]``
======================  ===  =====  =====  ===============================================

2.4 South edge
--------------

The south edge carries the AXI4-Lite slave, the clocks, the resets and the
scan ports.

======================  ===  =====  =======  =============================================
Name                    Dir  Width  Clock    Meaning
======================  ===  =====  =======  =============================================
``s_axi_awvalid``       in   1      axi_clk  Write address valid
``s_axi_awready``       out  1      axi_clk  Write address ready
``s_axi_awaddr``        in   12     axi_clk  Write byte address
``s_axi_awprot``        in   3      axi_clk  Write protection type, not used
``s_axi_wvalid``        in   1      axi_clk  Write data valid
``s_axi_wready``        out  1      axi_clk  Write data ready
``s_axi_wdata``         in   32     axi_clk  Write data
``s_axi_wstrb``         in   4      axi_clk  Byte strobes of the write data
``s_axi_bvalid``        out  1      axi_clk  Write response valid
``s_axi_bready``        in   1      axi_clk  Write response ready
``s_axi_bresp``         out  2      axi_clk  Write response, OKAY (0) or SLVERR (2)
``s_axi_arvalid``       in   1      axi_clk  Read address valid
``s_axi_arready``       out  1      axi_clk  Read address ready
``s_axi_araddr``        in   12     axi_clk  Read byte address
``s_axi_arprot``        in   3      axi_clk  Read protection type, not used
``s_axi_rvalid``        out  1      axi_clk  Read data valid
``s_axi_rready``        in   1      axi_clk  Read data ready
``s_axi_rdata``         out  32     axi_clk  Read data
``s_axi_rresp``         out  2      axi_clk  Read response, OKAY (0) or SLVERR (2)
``clk``                 in   1               Core clock, 1.18 GHz
``axi_clk``             in   1               Register clock, ``clk`` divided by two
``rst_n``               in   1      clk      Reset of the ``clk`` domain, active low
``axi_rst_n``           in   1      axi_clk  Reset of the ``axi_clk`` domain, active low
``scan_en``             in   1      both     Scan shift enable, 0 in functional mode
``scan_mode``           in   1      both     Scan test mode, 0 in functional mode
``scan_in``             in   16     both     Scan chain inputs
``scan_out``            out  16     both     Scan chain outputs
======================  ===  =====  =======  =============================================

The resets may be asserted and released at any time, because each is
synchronized inside the block (section 7). Scan chains 0 to 14 hold ``clk``
registers and chain 15 holds ``axi_clk`` registers. The chains are stitched
in the layout, so ``scan_out`` is 0 in the RTL, and the chains invert the data
that they shift. In functional mode ``scan_en`` and ``scan_mode`` must be 0.

3. Transfers
============

The transfer rules of the five port groups are summarized below.

===================  ===============  ============================================
Port group           Handshake        A transfer happens at a rising edge when
===================  ===============  ============================================
``bp_call_*``        valid only       ``bp_call_valid`` is high
``fdp_req_*``        valid and ready  ``fdp_req_valid`` and ``fdp_req_ready`` are both high
``l1i_reqN_*``       valid and ready  ``l1i_reqN_valid`` and ``l1i_reqN_ready`` are both high
``cmt_*``            valid only       ``cmt_valid`` is high
``s_axi_*``          AXI4-Lite        valid and ready of that channel are both high
===================  ===============  ============================================

3.1 Predicted calls
-------------------

A predicted call is taken at every rising edge of ``clk`` at which
``bp_call_valid`` is high, one call a cycle, with no backpressure. The call is ignored when ``clk`` is in
reset, when its thread is ``THREADS`` or above, or when ``CTRL.ENABLE`` or the
thread's bit of ``CTRL.THREAD_EN`` is 0. A call that is not ignored updates
its thread's speculative history and in-flight queue. It also gets a
lookup, which waits while its thread is being repaired. No lookup is made
while the initialization walk runs, and a lookup that finds the lookup queue
full is dropped and counted in ``LOOKUP_DROPS``. A call that commits while
its lookup still waits for a repair gets none, and no counter counts it.

3.2 Fetch-directed requests
---------------------------

A fetch-directed request is taken at every rising edge of ``clk`` at which
``fdp_req_valid`` and ``fdp_req_ready`` are both high. ``fdp_req_ready`` comes
from a register, gated only by the synchronized reset, and does not depend on
``fdp_req_valid`` in the same cycle. It is high when the 4-entry queue behind
the port can take a request in that cycle. The block does not require
``fdp_req_valid`` to stay high until a transfer. A request that is taken is
never dropped, except by a ``clk`` reset.

Requests of every thread are taken, whatever ``THREADS``, ``CTRL`` and the
initialization walk are. They reach the L1I slots in the order in which they
were taken, with source 0. The number of cycles between the transfer at the
``fdp_`` port and the request at the L1I port is not fixed.

3.3 L1I requests
----------------

Each of the two slots has its own output register and its own handshake. A
request of slot N is transferred at every rising edge of ``clk`` at which
``l1i_reqN_valid`` and ``l1i_reqN_ready`` are both high. Once
``l1i_reqN_valid`` is high, it stays high, with the thread, line and source
unchanged, until the transfer. Only a ``clk`` reset withdraws a request
before its transfer. The block does not look at ``l1i_reqN_ready`` while
``l1i_reqN_valid`` is low. Each slot transfers at most one request a cycle,
so the port carries two requests a cycle at most.

3.4 Commit records
------------------

A commit record is taken at every rising edge of ``clk`` at which
``cmt_valid`` is high, one record a cycle, with no backpressure. It is
ignored when ``clk`` is in reset, when its thread is ``THREADS`` or above or
is not enabled (section 6.1), or when ``cmt_kind`` is 3. The fields used by
each kind are listed below.

====  ======  ============================  ====================================================
Kind  Record  Fields used                   Effect
====  ======  ============================  ====================================================
0     Line    ``cmt_target[47:6]``          Sets the vector bit of the line in the top stack entry
1     Call    ``cmt_pc``, ``cmt_target``    Retires or repairs the in-flight queue, trains, pushes the stack
2     Return  thread only                   Pops the stack and writes back its vector
====  ======  ============================  ====================================================

A line record sets bit ``k-1`` of the top entry's vector when the line lies
``k`` lines after that entry's target line, for ``k`` from 1 to 16, and is
otherwise without effect. The offset is counted modulo 2^42, so the lines
after a target at the top of the address space continue from line 0.

3.5 AXI4-Lite slave
-------------------

The slave has all five AXI4-Lite channels on ``axi_clk``, a 12-bit byte
address and 32-bit data. A transfer on a channel happens at a rising edge of
``axi_clk`` at which its valid and ready are both high. The slave handles one
transfer at a time.

* A read is accepted on the AR channel and answered on the R channel. A
  write needs its address on the AW channel and its data on the W channel,
  and is answered on the B channel. The master may present the two in either
  order. The slave raises ``s_axi_awready`` and ``s_axi_wready`` together,
  one cycle after it has seen both valid signals, so the address and the
  data are accepted in the same cycle.
* From the acceptance of a transfer until its response has been transferred,
  the slave accepts nothing that belongs to another transfer. Every response
  comes in a later cycle than the acceptance that it answers.
* A write honours ``s_axi_wstrb``. Reads of unused bits return 0.
* A write to a read-only register completes with OKAY and changes nothing.
* An address outside the map of section 6 completes with SLVERR.
* An access to a counter while ``clk`` is in reset completes with SLVERR.
* The read data of a response with SLVERR is 0.
* ``s_axi_awprot`` and ``s_axi_arprot`` are not used.

4. Line requests
================

Every request at the L1I port carries a thread, a line address and a source,
46 bits in all. The source codes are listed below.

======  ===============  =====================================================
Source  Name             Request
======  ===============  =====================================================
0       Fetch-directed   A request taken at the ``fdp_`` port, passed unchanged
1       Call target      The target line of a predicted call
2       Function body    A line after a call target whose vector bit is set
3       Unused           Never sent
======  ===============  =====================================================

A lookup that finds a valid target of its thread's context (``CTXn``), which
the thread's tracker does not already hold, starts an expansion when the
thread has one free. Each thread has two expansions. An expansion sends the
target line with source 1, and then each line ``k`` lines after it whose
vector bit ``k-1`` is set, in increasing order, with source 2. The lines
after the target are counted modulo 2^42, as in section 3.4. An expansion
sends at most one request a cycle. The thread field of a call-target or
function-body request is the thread of the predicted call.

In each cycle the fetch-directed queue is served first, and the expansions
fill the remaining slots round-robin over threads and expansions. While
``CTRL.ISSUE_OFF`` is 1, no expansion sends a request and only the
fetch-directed queue is served (section 6.1).

5. Latency
==========

Cycle 0 is the cycle in which ``bp_call_valid`` is high at the port. A
predicted call that meets no contention raises ``l1i_reqN_valid`` for its
target line in cycle 9, the required bound, and the request is transferred at
the end of cycle 9 when the slot's ready is high. A
call meets no contention when all of the following hold.

* ``clk`` is out of reset, the initialization walk has ended, and the thread
  is enabled and not being repaired.
* The lookup queue is empty, and no write takes the table slot in cycle 2.
* The lookup finds a valid target of the thread's context, and the thread's
  tracker does not hold that line.
* The thread has a free expansion in cycle 7.
* In cycle 8 at least one slot is free and is not taken by a fetch-directed
  request.

The stages behind these cycles are given in the specification, section 3.3
(Table slot and pipeline).

6. Registers
============

6.1 Control registers
---------------------

The control registers belong to the ``axi_clk`` domain and are cleared only
by its reset. They are listed below.

=======  ================  ====  ==========  ==============================================
Offset   Register          Type  Reset       Fields
=======  ================  ====  ==========  ==============================================
0x000    ``CTRL``          RW    0x000000F1  [0] ENABLE, [1] ISSUE_OFF, [7:4] THREAD_EN
0x004    ``USEFUL_INIT``   RW    0x00000001  [1:0] useful bits of a new signature entry
0x008    ``TRACK_AGE``     RW    0x00000040  [7:0] age-out threshold, units of 16 cycles
0x00C    ``STATUS``        RO    0x00000000  [0] INIT_BUSY, [1] CLK_RESET
0x010    ``CTX0``          RW    0x00000000  [7:0] context of thread 0
0x014    ``CTX1``          RW    0x00000000  [7:0] context of thread 1
0x018    ``CTX2``          RW    0x00000000  [7:0] context of thread 2
0x01C    ``CTX3``          RW    0x00000000  [7:0] context of thread 3
=======  ================  ====  ==========  ==============================================

Thread ``t`` is enabled when ``CTRL.ENABLE`` and bit ``4 + t`` of ``CTRL`` are
both 1. An expansion that has started goes on to its last line when its
thread is disabled or ``CTRL.ENABLE`` is cleared. ``STATUS.CLK_RESET`` is 1
while ``clk`` is in reset. ``STATUS.INIT_BUSY`` is 1 while ``clk`` is in
reset and while the initialization walk runs, except in the first cycle of a
reset, in which it keeps its value from the cycle before. Tracker ages
saturate at 255, so with ``TRACK_AGE`` at 255 an entry ages out only when a
new entry needs its place. ``CTX2`` and ``CTX3`` exist at every value of ``THREADS``.

``CTRL.ISSUE_OFF`` stops the block's own prefetches while its tables keep
training, so that the L1I sees the fetch-directed stream alone. It exists from
release 1.3 and reads 0 in earlier releases. A write changes it when
``s_axi_wstrb[0]`` is 1, at the rising edge of ``axi_clk`` at which the
write's AW and W transfers complete. That edge is also a rising edge of
``clk``. Edges are counted below in ``clk`` periods, with edge E the edge at
which the bit changes to 1 and edge C the edge at which it changes back to 0.

* The bit acts first in the ``clk`` cycle that begins at edge E. Requests of
  source 1 or 2 that a slot loaded at edge E or earlier, at most two per slot,
  are still transferred as usual, and no other request of source 1 or 2
  appears at the port until the bit is cleared. With ``l1i_reqN_ready`` held
  high, the last request of source 1 or 2 is transferred at edge E+1 at the
  latest.
* The bit acts last in the ``clk`` cycle that ends at edge C. The first
  request of source 1 or 2 after the clear raises ``l1i_reqN_valid`` in the
  cycle that begins at edge C+1 at the earliest, and is transferred at edge
  C+2 at the earliest.
* Fetch-directed requests are served exactly as with the bit at 0, and
  ``FDP_REQUESTS`` counts them.
* An expansion that is busy when the bit is set stops where it is. When the
  bit is cleared it goes on from the line at which it stopped, with the same
  vector. A new target of a thread with an idle expansion still loads into it
  and waits. A target that finds both expansions of its thread busy is
  dropped and counted in ``EXPANSION_DROPS``, which happens far more often
  while the bit is 1.
* Lookups, training, table writes, write-backs, the trackers and the counters
  go on by their usual rules. A target that reaches an expansion is entered
  in its tracker as with the bit at 0. ``CALL_REQUESTS`` stops rising after
  the last transfer of source 1 or 2.

The bit acts on all threads alike. An ``axi_clk`` reset alone clears it, and
the ``clk`` domain goes on with it at 0.

6.2 Counters
------------

The counters belong to the ``clk`` domain. They are 32 bits wide, read-only,
cleared by the ``clk`` reset only, and wrap at 2^32. Counter ``n`` lies at
offset ``0x100 + 4 * n``. A counter that is read while its events occur may
give its value from any cycle of the read, so counters are compared once the
traffic has stopped. The counters are listed below.

======  ===  ======================  ===================================================
Offset  n    Counter                 Counts
======  ===  ======================  ===================================================
0x100   0    ``LOOKUPS``             Slots that carried a lookup
0x104   1    ``LOOKUP_DROPS``        Lookup requests dropped at a full lookup queue
0x108   2    ``SIG_HITS``            Lookups with a signature hit
0x10C   3    ``TARGET_HITS``         Lookups with a valid target of the thread's context
0x110   4    ``REPEATS``             Targets suppressed by the tracker
0x114   5    ``EXPANSION_DROPS``     Targets dropped for want of a free expansion
0x118   6    ``TRAININGS``           Trainings entered in the training queue
0x11C   7    ``TRAIN_DROPS_QUEUE``   Trainings, write-backs and useful updates dropped at a full queue
0x120   8    ``TRAIN_DROPS_WAYS``    Trainings dropped for want of recorded ways
0x124   9    ``WRITES``              Slots that carried a write, a stale write-back or useful update included, not counting the initialization walk
0x128   10   ``USED``                Tracker entries first marked used
0x12C   11   ``AGED_UNUSED``         Tracker entries that aged out unused
0x130   12   ``REPAIRS``             History repairs
0x134   13   ``LENGTHENED``          Trainings allocated at more than 4 calls
0x138   14   ``CALL_REQUESTS``       L1I requests of source 1 or 2 transferred
0x13C   15   ``FDP_REQUESTS``        L1I requests of source 0 transferred
======  ===  ======================  ===================================================

The map holds the offsets 0x000 to 0x01C and 0x100 to 0x13C. Every other
offset completes with SLVERR.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Each is synchronized by two registers of its own clock, in assertion and in
release, and the ``clk`` reset passes one more register beside each unit. Let
edge A be the first rising edge of the domain's clock at which the reset
input is sampled low, and edge B the first at which it is sampled high again.
Let d be 2 for ``clk`` and 1 for ``axi_clk``. The domain is in reset in the
cycles that begin at edges A+d to B+d-1, and out of reset from the cycle that
begins at edge B+d. The synchronized
reset gates the handshake outputs directly, so no handshake completes in the
first cycle of a reset. A reset pulse that is sampled low at one edge only
still gives one cycle of reset. With ``scan_mode`` at 1 the synchronizers are
bypassed, and the reset follows the pin.

The cycle behaviour of each domain alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Cycles
     - ``clk`` reset alone (``rst_n``)
     - ``axi_clk`` reset alone (``axi_rst_n``)
   * - Up to edge A+d
     - Normal operation. Transfers at edge A+2 complete. What they started
       is then cleared.
     - Normal operation. Transfers at edge A+1 complete.
   * - A+d to B+d-1
     - ``fdp_req_ready``, ``l1i_req0_valid`` and ``l1i_req1_valid`` are low.
       ``bp_`` and ``cmt_`` records are ignored. Histories, in-flight
       queues, lookup and training queues, trackers, stacks, expansions, the
       fetch-directed queue and the counters clear. Requests taken but not
       yet sent are discarded. ``STATUS.CLK_RESET`` reads 1, and a counter
       access completes with SLVERR. Control registers keep their values and
       stay accessible.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. The control registers
       return to their reset values, and a transfer in progress is abandoned
       without a response. The ``clk`` domain continues with the reset
       values. Its counters and tables keep their contents.
   * - From edge B+d
     - ``fdp_req_ready`` is high, so a request presented in the first cycle
       is taken at edge B+3. Records from that cycle on are taken. The
       initialization walk runs for 256 cycles, with ``STATUS.INIT_BUSY``
       at 1. Meanwhile fetch-directed requests pass, predicted calls update
       the histories without lookups, and commit records update the stacks,
       trackers and histories without training, write-backs or useful
       updates.
     - The slave takes an access presented in the first cycle and answers
       it normally.

After a ``clk`` reset and its walk, the block behaves as after power-up,
with the control registers as they stand. After an ``axi_clk`` reset the
``clk`` domain keeps its state, and runs with the reset values of the control
registers. The master must start again any transfer that the reset
abandoned.

8. Concurrent requests
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or says that their order is free. A verifier must
accept every outcome that a free order allows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The two L1I slots
     - The slots are independent. Which slot carries which request is free,
       and the order in which the two slots transfer is free. Within one
       slot, requests transfer in the order in which they were loaded.
   * - Fetch-directed and call-target requests in one cycle
     - The fetch-directed queue is served first, and call-target and
       function-body requests take only the slots that remain. A steady
       fetch-directed stream can hold back every expansion. A lookup that
       then finds both expansions of its thread busy drops its target and
       counts it in ``EXPANSION_DROPS``, and the target is not tracked.
   * - Duplicate requests
     - The L1I takes duplicates. A thread's tracker suppresses only a target
       line that it already holds (``REPEATS``). The same line may be sent
       by the fetch-directed stream and by an expansion, by two threads, by
       two expansions, or again after its tracker entry has aged out.
   * - Reordered requests
     - The L1I takes reordered requests. Fetch-directed requests and the
       lines of one expansion are loaded in order, but a stalled slot lets
       later requests transfer first on the other slot. Order between
       expansions and between sources is free.
   * - A table write and a lookup on one set
     - A lookup that enters the table slot after a write's slot sees that
       write. A lookup that entered earlier sees the signature part when the
       write was decided before the lookup's SEL cycle, and the target part
       when it was decided before the lookup's TREAD cycle. Otherwise it
       sees the older entry. Between these bounds the order is free. So a
       write made for one call is seen by the lookup of the next call, even
       when that lookup enters the slot one cycle later (specification,
       section 3.6, Forwarding).
   * - A useful-bit update and a training of the same signature entry
     - The training's word is never overwritten by an older copy. An update
       written before the training's write is replaced by it. An update
       that would be written after it is made only when its tracker entry
       was filled by a lookup that saw the training's write, and then
       changes only the useful bits. Any other such update is dropped. The
       entry therefore holds the training's tag, target index and
       ``USEFUL_INIT``, or those with the useful bits changed by one such
       update. Which of the two is written first is free, and so is whether
       a dropped update still takes a write slot and counts in ``WRITES``
       (specification, section 3.6).
   * - Two useful-bit updates of one signature entry
     - Of two updates copied from the same word, only the first to reach the
       write slot is made. Which one goes first is free.
   * - A vector write-back and a new target that another call's training
       places at its set and way
     - The new target stands. A write-back written before it is replaced by
       it, and one that would be written after it is dropped. Which of the
       two is written first is free, and so is whether a dropped write-back
       still takes a write slot and counts in ``WRITES``.
   * - A training's target search and a vector write-back of the same line
     - The write-back's vector stands. The training queue takes the two in
       the order of their commit records. When the return's record comes
       first, the entry ends with the context of the call's thread. When
       the call's record comes first, it ends with the context of the
       returning thread (specification, section 3.6).
   * - A predicted call and a commit of the same thread in one cycle
     - Both are taken. The predicted call enters the in-flight queue first,
       and the commit is compared with a queue that already holds it.
   * - An AXI access and an ``axi_clk`` reset
     - The access is abandoned without a response, and every control
       register returns to its reset value, written or not.
   * - An AXI access and a ``clk`` reset
     - A counter access completes with SLVERR. A control register access
       completes normally.
   * - A control register write during traffic
     - The ``clk`` domain uses the new value from a cycle near the write's
       response. Which calls and records around that cycle see the old
       value and which the new one is free. ``CTRL.ISSUE_OFF`` is the
       exception, and its first and last cycles are given in section 6.1.
   * - An AXI read and write presented together
     - The slave serves one, and then the other. Which one goes first is
       free.
   * - A return with an empty stack
     - The return is ignored. Nothing is written back and no counter
       changes.
   * - Lookup queue overflow (8 entries)
     - The lookup is dropped and counted in ``LOOKUP_DROPS``. The history
       update is kept. The call gets no requests, and the training that
       would use its recorded ways is later dropped and counted in
       ``TRAIN_DROPS_WAYS``.
   * - Training queue overflow (8 entries)
     - Trainings, vector write-backs and useful-bit updates that find the
       queue full are dropped and counted in ``TRAIN_DROPS_QUEUE``. When
       several arrive in one cycle, the queue takes the training, then the
       write-back, then the useful update.
   * - In-flight queue overflow (16 entries)
     - A predicted call that finds its thread's queue full discards the
       oldest entry and enters. The later commit of the discarded call
       matches no entry, which causes a history repair (``REPAIRS``).
   * - Call-target stack overflow (16 entries)
     - A push onto a full stack drops the oldest entry, whose vector is never
       written back. A return beyond the remaining entries finds the stack
       empty and is ignored.
   * - Tracker full (16 entries)
     - A new entry makes the oldest age out, which counts in
       ``AGED_UNUSED`` when it was never used. Its useful-bit update is
       dropped and counted in ``TRAIN_DROPS_QUEUE`` when it cannot be sent in
       that cycle.
   * - Fetch-directed queue full (4 entries)
     - ``fdp_req_ready`` is high only in a cycle in which the queue holds at
       most two requests, not counting one taken in the cycle before, which
       is still in the port register. The queue so keeps room for that
       request, whether or not one was taken, and for one more. When four
       requests wait, one of them possibly in the port register, ready
       returns in the cycle after the second of them leaves for the L1I.
       Nothing is dropped.
   * - A commit during a history replay
     - The replay starts again from the new committed history, and the
       thread's lookups keep waiting until it ends.
   * - A call committed within two cycles of its prediction
     - The call retires before its lookup's ways arrive, so the training
       two commits later is dropped and counted in ``TRAIN_DROPS_WAYS``.
       The same holds for a call whose lookup waits behind a replay until
       after its commit (specification, section 3.4).
