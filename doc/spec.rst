.. ===========================================================================
.. spec.rst : Marjoram-IPF specification and plan of record
.. ===========================================================================

==============================
Marjoram-IPF specification
==============================

1. Design
=========

Marjoram-IPF is the call-target instruction prefetcher of a server core's
front end. It learns which function a calling context leads to, and which of
the 16 cache lines after that function's entry the function used. When the
context is seen again, it requests the target line and those lines from the
L1I ahead of fetch. It also forwards the fetch-directed line stream to the same
L1I port. The algorithm follows "Long-Distance Function Call Instruction
Prefetching Optimization for Server Applications" (Journal of Computer
Research and Development, 2026), sections 2.1 and 2.2.

There is one instance per core. The block is hardened once, flat, in ASAP7 at
1.18 GHz, and stepped on the chip. The level, the top module and the sign-off
configuration are named ``marjoram_ipf``, and every other module is prefixed
``ipf_``. This specification describes release 2.1, which is release 2.0,
a new layout of both outlines, with two clock buffers of revision B's tree
resized on the routed layout (section 6.2). Its RTL holds the stack's link match of section 3.8, the bit
``CTRL.ISSUE_OFF`` of section 3.10 and the order of copy-writes of section
3.6, and its layouts carry the spare cells of section 10.

1.1 Parameters and widths
-------------------------

The sizing parameter and the fixed widths are listed below.

============================  ==========  =======================================
Name                          Value       Meaning
============================  ==========  =======================================
``THREADS``                   4 (2 to 4)  Threads with their own history, stack and tracker
Thread field                  2 bits      The core always has four hardware threads
Virtual address               48 bits     Instructions are 4 bytes, lines 64 bytes
PC and target at the ports    ``[47:2]``  46 bits
Line address                  ``[47:6]``  42 bits
History element               16 bits     Hash of call site and target line
History depth                 32          Elements per history
Prefetch distance ``D``       2           Calls between signature and the call it predicts
============================  ==========  =======================================

Threads numbered ``THREADS`` and above keep fetch-directed prefetch only.
Their predicted calls and commit records are ignored, as are those of a
thread whose enable is clear. ``THREADS`` is 2 in this implementation: the
first synthesis at 847 ps gave 125,596 cells at 4 threads, 101,255 at 3 and
77,330 at 2, and 2 comes nearest the planned 80,000.

1.2 Units
---------

The block is divided into the units below, one module per file. Units marked
per thread are instantiated ``THREADS`` times.

======================  ==========  ==================================================
Module                  Per thread  Function
======================  ==========  ==================================================
``ipf_call_in``         no          ``bp_`` input register, thread filter
``ipf_signature``       yes         Speculative and committed histories, signatures, in-flight queue, repair
``ipf_table_ctrl``      no          Lookup queue, table slot, training queue, search, pending-write buffer, forwarding, initialization walk, training assembly
``ipf_sig_table``       no          24 signature macros, tag compare, way select, longest match
``ipf_target_table``    no          16 target macros, way select, search compare and victim
``ipf_commit_in``       no          ``cmt_`` input register and decode
``ipf_call_stack``      yes         16-entry call-target stack, line vector, write-back
``ipf_tracker``         yes         16 recent prefetches, repeat suppression, use marking, age-out, lengthen list
``ipf_tracker_shared``  no          Age prescaler, useful-update arbiter, tracker event sums
``ipf_issue``           no          Expansions, merge with fetch-directed requests, two L1I slots
``ipf_fdp_queue``       no          4-entry queue behind the ``fdp_`` port
``ipf_regs``            no          AXI4-Lite slave and control registers (``axi_clk``)
``ipf_counters``        no          Event counters (``clk``)
``ipf_sram_sig``        no          Wrapper of one ``fakeram7_256x32`` and its clock gate
``ipf_sram_target``     no          Wrapper of one ``fakeram7_128x64`` and its clock gate
``ipf_clock_gate``      no          Wrapper of the kit's integrated clock gate
``ipf_reset_sync``      no          Reset synchronizer
======================  ==========  ==================================================

2. Table entries
================

2.1 Signature entry
-------------------

The signature table has one component for each length (4, 8, 16 and 32
calls), numbered 0 to 3. Each component has 256 sets and 6 ways, and each way
is one ``fakeram7_256x32`` macro, so the table holds 24 macros. Macro
``comp * 6 + way`` holds way ``way`` of component ``comp``.

=========  =======  =====================================
Bits       Field    Meaning
=========  =======  =====================================
[31]       valid    Entry holds a signature
[30:13]    tag      18-bit signature tag
[12:6]     tset     Target table set
[5:2]      tway     Target table way
[1:0]      useful   Saturating usefulness, 0 to 3
=========  =======  =====================================

2.2 Target entry
----------------

The target table has 128 sets and 16 ways, one ``fakeram7_128x64`` macro per
way. A target line ``line[47:6]`` is stored in set ``line[12:6]`` with tag
``line[47:13]``, and each line is stored at most once.

=========  =======  ==========================================================
Bits       Field    Meaning
=========  =======  ==========================================================
[63]       valid    Entry holds a target
[62:28]    ltag     Line tag, ``line[47:13]``
[27:20]    context  Context tag of the thread that wrote it
[19:4]     vector   Bit k-1 set: the line k lines after the target was used
[3:0]      age      Value of the target epoch when the entry was written
=========  =======  ==========================================================

3. Operation
============

3.1 History and signatures
--------------------------

Each predicted call of an enabled thread forms a history element from its call
site ``pc[47:2]`` and its target ``target[47:2]``::

    element = pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]}
            ^ target[21:6] ^ target[37:22] ^ {6'b000000, target[47:38]}

Each thread keeps a speculative history and a committed history, each a shift
register of the last 32 elements (``h0`` the newest). Both are zero after reset.
For each length ``L`` a folded signature gives an 8-bit set index ``I`` and an
18-bit tag ``T``::

    fold8(e)  = e[7:0] ^ e[15:8]
    fold18(e) = {e[15:14], e[15:0]}
    I_L = XOR over i = 0 .. L-1 of rotl8 (fold8 (h_i), i mod 8)
    T_L = XOR over i = 0 .. L-1 of rotl18(fold18(h_i), i mod 18)

The signatures are kept incrementally. When element ``e`` enters and ``o``
(``h_(L-1)`` before the shift) leaves the window of length ``L``::

    I_L' = rotl8 (I_L, 1) ^ fold8 (e) ^ rotl8 (fold8 (o),  L mod 8)
    T_L' = rotl18(T_L, 1) ^ fold18(e) ^ rotl18(fold18(o), L mod 18)

The rotations of the leaving element are therefore 4, 0, 0, 0 for the index and
4, 8, 16, 14 for the tag. The reference model computes the full sums, so the
incremental form is checked against them.

3.2 Lookup
----------

A predicted call of an enabled thread (``CTRL.ENABLE`` and its bit of
``CTRL.THREAD_EN``) enters the thread's in-flight queue, updates the
speculative history and, outside the initialization walk, requests a lookup
with the four new signatures. The request waits in the 8-entry lookup queue
for the table slot. A request that finds the queue full is dropped and
counted (``LOOKUP_DROPS``), and the history update is kept.

A lookup reads set ``I_L`` of each component in all six ways. A way hits when
it is valid and its tag equals ``T_L``. The lowest hitting way of a component
is taken, and the longest component with a hit wins. Its entry gives the
target index (``tset``, ``tway``), and only that way of the target table is
read. The lookup then has a target when that target entry is valid and its
context equals ``CTX`` of the thread.

For each component the lookup also records, in the call's in-flight entry,
whether a way hit, the way that hit and the victim way. The victim is the
lowest invalid way, else the way with the lowest useful bits, the lower way
on a tie.

A target is passed to the thread's tracker. It is suppressed when the tracker
already holds the same line (``REPEATS``). Otherwise it is entered in the
tracker and passed to the issue unit, but only when the thread has a free
expansion. Without one the target is dropped and counted (``EXPANSION_DROPS``),
so a target is never marked as prefetched without being requested.

3.3 Table slot and pipeline
---------------------------

The macros are single-port, so the table pipeline takes one operation a cycle
in its slot, either a lookup or a write. Each operation uses the signature
macros in its SLOT cycle and the target macros in its TADDR cycle, three
cycles later, so two operations never meet at a macro. SEL registers the
target access beside the target macros, and those registers drive the macros
in TADDR with no logic between. The stages of a lookup are listed below.
Cycle 0 is the cycle in which ``bp_call_valid`` is high at the port, and the
first line request follows in cycle 9, the required bound.

=====  ======  ===============================================================
Cycle  Stage   Work
=====  ======  ===============================================================
0      IN      ``bp_`` record registered
1      SIG     In-flight entry, history shift and fold, lookup request registered
2      SLOT    Slot choice, signature address and enables to 24 macros
3      SREAD   Signature read, tag compare, hits and victims registered
4      SEL     Forwarding, longest match, target access registered
5      TADDR   Target address and enables at the macros
6      TREAD   Target read, forwarding, context check, result registered
7      TRACK   Tracker compare and insert, expansion loaded
8      ISSUE   Request chosen, L1I output register or skid entry loaded
9              ``l1i_req*_valid`` high
=====  ======  ===============================================================

A lookup request leaves the SIG register for the slot directly when the lookup
queue is empty and the slot takes a lookup, and enters the queue otherwise.
The queue has two write ports, one for new calls and one for replay steps
(section 3.9), which a round-robin grant over the threads limits to one a
cycle. The queue counts a dequeue of the same cycle when it decides that it
is full. The slot carries the initialization walk while it runs. Outside it,
when a lookup and a write both wait, the slot alternates between them, the
first such cycle taking the lookup. When only one kind waits, the slot takes
it, so a cycle in which something waits never leaves the slot empty.

A write slot writes the signature part of a pending-write buffer entry in its
SLOT cycle and the target part, if any, in its TADDR cycle. The entry leaves
the buffer in its SLOT cycle and is carried with the operation through SREAD,
SEL and TADDR. The plan's pipeline reached the target macros from the
longest match in SEL and left one stage for the floorplan to claim. The first
synthesis missed that path by about 400 ps across the 100 um between the
macro bands, so TADDR takes the spare stage.

A stale copy-write (section 3.6) reaches the buffer with neither part valid.
It still takes a write slot and counts in ``WRITES``, but it writes no macro,
is not broadcast and leaves its TADDR access to a search.

3.4 Training
------------

Training is driven by committed calls. A committed call is first compared
with every entry of its thread's tracker. A match marks the entry used, and
nothing is trained. Otherwise the call (number ``n`` of the thread's committed
calls) is trained under the signatures of the committed history as it stood
after call ``n-2`` (``D = 2``), using the ways recorded by the lookup of call
``n-2``. Those ways are kept for two commits after call ``n-2`` retires from
the in-flight queue. A training whose recorded ways are not valid (its lookup
was dropped or skipped, its history was repaired, call ``n-2`` retired
before its ways arrived, or no call ``n-2`` was committed since the ``clk``
reset) is dropped and counted (``TRAIN_DROPS_WAYS``). The last case holds
for the first two calls that a thread commits after the reset. No training
is made during the initialization walk.

The ways of a lookup reach the in-flight entry three cycles after the lookup
is issued. A call that retires earlier takes its ways only if they arrive in
the next cycle, so a call committed within two cycles of its prediction, or
one whose lookup still waits behind a replay when it commits, retires
without ways. A core commits a call many cycles after predicting it, so this
costs training only in such races.

The length allocated is 4 calls. It is doubled, up to 32, when the thread's
tracker holds an unused entry issued at length ``L`` whose set and tag equal
the training's signature at ``L``, or when the thread's lengthen list holds
such an entry, in which case the allocated length is ``2L`` for the largest
such ``L`` (``LENGTHENED``). An unused tracker entry enters the lengthen list
when it ages out (section 3.7), so a prefetch that proves wrong asks for a
longer signature even after its tracker entry has gone.

The component chosen is one above the highest component at which an unused
entry matched, and component 3 when that is component 3. ``USEFUL_INIT`` is
taken when the training is assembled, and ``CTX`` when it is decided. In the
component chosen, the training rewrites the way recorded as hit, or else the
recorded victim. The training waits in the 8-entry training queue for
a target search. It enters the queue in C4, together with and ahead of any
write-back or useful-bit update presented in that cycle. The search finds the way of the target's set that holds the
target line, or else a victim: the lowest invalid way, else the way with the
largest ``(epoch - age) mod 16``, the lower way on a tie. The decision then
enters the 4-entry pending-write buffer. Its signature part is
``{1, T, tset, tway, USEFUL_INIT}``. Its target part is present for a new
target, ``{1, ltag, CTX, 16'h0, epoch}``, and for a target found under another
context, which is rewritten with the thread's context and its old vector. The
target epoch is a 4-bit counter that increments at every target write.

Before a decision enters the buffer, its signature set and tag are compared
with the signature parts already in the buffer and with writes still in the
pipeline. A match takes the way of that entry, so two trainings of one
signature close together use one way.

3.5 Target search
-----------------

The tables give each operation one target access in its TADDR cycle. A lookup
without a signature hit, a write without a target part and an empty slot leave
it unused. The search of the training at the head of the training queue then
takes it, when the pending-write buffer will have room for its decision. The
search reads all 16 target ways, compares each way in TREAD and decides in
the next cycle (DECIDE), so it never takes a slot from a lookup. The training
leaves the queue in the cycle after its search starts, and no search starts
in that cycle, so each search sees the decision of the one before it in the
buffer. A search or a move needs the buffer entries, the searches in flight
and the decision being made to number fewer than four. Write-backs and
useful-bit updates carry their whole entry and need no search. One at the head
of the training queue moves to the pending-write buffer when the buffer has
room and no search is in its TREAD or DECIDE cycle. It therefore enters the
buffer behind the decision of every training that was ahead of it in the
queue.

3.6 Forwarding
--------------

Every lookup and search compares its signature sets and its target set with
the entries of the pending-write buffer and with the writes still in the
pipeline, and takes the written word in place of the macro data, the newest
when several match. A lookup compares its signature sets in SEL with the
write in SREAD and the buffer. It compares its target index in TREAD with the
writes in TADDR, SEL and SREAD and the buffer, and a search does the same.
The ordering of a lookup against a write is therefore as follows.

* A lookup that enters the slot after a write's slot sees that write.
* A lookup that entered the slot earlier sees the signature part when the
  decision was made before the lookup's SEL cycle, and the target part when it
  was made before the lookup's TREAD cycle.
* Otherwise the lookup sees the older entry. Between these bounds the order is
  free.

The lookup result marks the signature copy stale when a signature write to
the winning entry was made in the lookup's TADDR or TREAD cycle, and the
target stale when a new target was written to its index in its TREAD cycle.
Later writes reach the trackers through the write broadcast. Both flags are
conservative, since the lookup may already have seen those writes, and cost
at most a useful-bit update or a write-back.

A write is made in its SLOT cycle, and writes are made in the order of the
training queue. The queue and the pending-write buffer are first in, first
out, and a decision takes its training's place in that order (section 3.5).
Target parts are written three cycles later, in TADDR, in the same order. A
search compares in TREAD every write then ahead of its decision, in the
buffer or in the pipeline, so it sees every target write made before its
decision.

A useful-bit update and a write-back are written from a copy of their entry
taken earlier, and are called copy-writes. A copy-write is stale, and is not
made, when one of the writes below is made in or after the cycle named and
before the copy-write's own SLOT cycle.

* A useful-bit update is made stale by a signature write to its component,
  set and way (a decision, or another useful-bit update that is made), from
  the cycle in which its tracker entry ages out.
* A write-back is made stale by a target write that places a new target in
  its target set and way, from the cycle in which the return pops its stack
  entry. A context rewrite (section 3.4) and another write-back do not make
  it stale.

Writes made before those cycles are covered by the stale bits of the tracker
entry and the stack entry, which then make no request (sections 3.7 and 3.8).
The check is made against registered values at each place where a copy-write
waits, as listed below.

===============================  ==============================================================
Where the copy-write waits       Writes compared
===============================  ==============================================================
Tracker's request register       The write broadcast, in every cycle until the grant
Stack's write-back register      Held one cycle, and checked on entering the training queue
Shared grant register            Held one cycle, and checked on entering the training queue
Entering the training queue      For an update, the signature writes made in the two cycles
                                 before. For a write-back, a new target placed in the cycle
                                 before.
Training queue                   The write made in the cycle before, in every cycle
Moving to the buffer             The write made in the cycle before and every buffer entry
Pending-write buffer             None. Every write ahead of it was compared when it moved.
===============================  ==============================================================

A match sets the copy-write's stale flag, which travels with it. A stale
copy-write enters the buffer with the valid bits of both its parts clear, and
keeps its place and its write slot (section 3.3). It is not forwarded to
lookups or searches, marks no tracker or stack entry and does not advance the
target epoch. A dropped copy-write loses only its own change (one step of the
useful bits, or a vector). The conservative flags of a lookup result can also
drop a copy-write whose copy had already seen the newer write through
forwarding.

Races between two writes to one entry end as follows.

* A useful-bit update and a training of its signature entry. The training's
  decision writes the whole word of the entry, and replaces an update
  written before it. An update that would be written after it is made only
  when its tracker entry was filled by a lookup that saw the training's
  write, and then changes only the useful bits of the training's word. Any other such update is dropped. The entry therefore
  holds the training's tag, target index and ``USEFUL_INIT``, or those with
  the useful bits changed by one such update.
* Two useful-bit updates of one signature entry. The first one made is a
  signature write to the other's entry, so of two updates copied from the
  same word only one is made.
* A write-back and a new target that another call's training places at its
  target set and way. The new target replaces a write-back written before
  it, and a write-back that would be written after it is dropped. A
  write-back is never written over a newer target at its index.
* A target search and a write-back of its target line. A write-back enters
  the training queue in C3 of its return and a training in C4 of its call
  (section 3.4), so the queue takes them in the order of their commit
  records. A write-back ahead of the training reaches the buffer before the
  search starts, and the decision rewrites the entry with the training's
  context and the write-back's vector. A write-back behind the training
  moves to the buffer after the search's DECIDE cycle and is written after
  the decision, with the context of its own thread and its vector. The
  write-back's vector stands in both orders.

3.7 Tracker and age-out
-----------------------

The tracker of each thread is a 16-entry circular queue of recent prefetches
in insertion order. Each entry holds the target line, the signature that issued
it (component, set, tag and way), the useful bits of that signature entry, the
target index, a used bit, an age and two stale bits. An entry's age starts at
0, increments on every 16th cycle of a shared prescaler and saturates at 255.

* A lookup's target is compared with every valid entry (repeat suppression).
* A committed call's target line is compared with every valid entry, and a
  match sets used.
* The oldest entry ages out when its age exceeds ``TRACK_AGE``, or when a new
  entry needs its place. A used entry then increments, and an unused one
  decrements, the useful bits of its signature entry (saturating at 0 and 3),
  in one write made from its copy. A newer signature write to the entry
  cancels that write (section 3.6). An unused entry also enters the
  thread's 4-entry lengthen list (oldest dropped), which holds its
  component, set and tag. An entry stays in the list after the training
  that it lengthens.
* Every signature write to the entry's component, set and way marks the
  signature stale. Every target write that places a new target in the entry's
  target set and way marks the target stale.

A commit that matches the oldest entry in the cycle in which it ages out
counts as use. Each tracker holds one pending update request, and the
requests of all threads share one grant a cycle, round-robin over the
threads, registered on their way to the training queue. An age-out that finds
its tracker's request still held waits, unless a new entry needs its place,
in which case its update is dropped and counted (``TRAIN_DROPS_QUEUE``). A
signature-stale entry leaves with no request.

3.8 Call-target stack and line vector
-------------------------------------

A committed call pushes its target line on its thread's call-target stack,
with an empty vector. The entry takes the target index and its target stale
bit from the matching tracker entry. When the call is trained instead, the
entry takes the index from the training's write slot. A committed line record
sets bit ``k-1`` of the top entry's vector when the line lies ``k`` lines after
the entry's target line, for ``k`` from 1 to 16. Line offsets are counted
modulo 2^42, for the line vector and the expansion (section 3.10) alike, so
the lines after a target at the top of the address space continue from line
zero. A committed return pops the top entry and, when it holds an index and is
not stale, requests a write-back of
``{1, ltag, CTX, vector, epoch}`` to that target entry. A target write that
places a new target in the entry's set and way marks the entry stale, and
one made in or after the pop cycle drops the write-back (section 3.6). The
stack drops its oldest entry when it overflows, and ignores a return or a
line record when it is empty. The stack acts on a commit record in C2, so the
tracker's match arrives with the call. A write slot that names a stack entry
by its link gives it the index and clears its stale bit, which wins over a new
target written to the same index in that cycle. The link is the entry's
position and a 4-bit push serial, which repeats after 16 pushes, so a
training decided 16 or more pushes after its call can name a newer entry at
the same position with the same serial. An entry therefore takes the index of
a write slot only when its link matches and the slot's trained line, the
target line tag ``ws_tgt_ltag`` and set ``ws_tgt_set``, equals the entry's
own target line. A late training then gives its index only to a newer entry
whose call has the same target line, and that index names the target entry
of that line, as the entry's own training or tracker match would. Any other
entry keeps its index, or stays without one, and its write-back can no longer
reach a target entry that another call's training placed.

Erratum of release 1.0. Release 1.0 matches the link alone, without the
trained line (``ws_tgt_ltag`` does not exist there). A training decided 16
or more pushes after its call then gives a newer entry with the same
position and serial a wrong index, and that entry's write-back can
overwrite an unrelated target entry with its vector. This costs prefetch
accuracy, never a line that the L1I must have. Release 1.1 corrected it by
an ECO on the routed layouts.

3.9 In-flight queue and history repair
--------------------------------------

Each thread keeps a 16-entry in-flight queue of its predicted calls that have
not committed. Each entry holds the 16-bit element, a lookup flag and the
recorded ways. A predicted call that finds the queue full discards the oldest
entry, so wrong-path calls can never fill the queue for good.

A committed call is compared with every entry, by the whole element. The
oldest matching entry is taken.

* If it is the head, the head retires with its recorded ways.
* If a later entry matches, the entries ahead of it were on a wrong path and
  are dropped, and the matching entry retires without ways.
* If no entry matches, the predictor did not see the call, and the queue is
  kept.

The lookup flag is set when the lookup is requested, so an entry whose lookup
was dropped at a full queue gets no ways. In the last two cases every
remaining entry loses its recorded ways, and the speculative history is
rebuilt as the committed history followed by the remaining entries, replayed
one per cycle (``REPAIRS``). The replay issues no lookup for an entry that
had one. Calls predicted for the thread during the replay are appended to the
queue and get their lookups when the replay reaches them, so the thread's
lookups wait until the replay ends.

A commit that is not a head match restarts a replay in progress from the new
committed history, clears ways and counts a repair. A head match leaves the
rebuilt history as it was, so it restarts the replay only when the replay has
not yet passed the head, and the replay otherwise goes on. A commit with no
match on an empty queue counts as a repair. Calls that the predictor never
sees, committed in a steady stream, restart the replay each time and can hold
off the thread's lookups for as long as the stream lasts.

The steps are timed from the commit that last started or restarted the replay.
Let that commit be at the ``cmt_`` port in cycle P, and number the entries
that the replay then rebuilds ``k`` = 1, 2 and so on in queue order. The
entries that remain after the commit come first, followed by the calls
appended during the replay, among them a call predicted in cycle P+1, which
joins the replay even when no entry remains. Entry ``k`` takes its step in
cycle P+1+k. A step that makes a lookup then takes the stages of section 3.3
as a call at the ``bp_`` port in that cycle would. An entry without a lookup
gets one when its own commit is at the port in the cycle of its step or later.
When its commit comes earlier, it retires without a lookup and is counted in
neither ``LOOKUPS`` nor ``LOOKUP_DROPS``. A call predicted in cycle P+1 behind
five remaining entries, for example, is entry 6, takes its step in cycle P+7
and gets its lookup when its commit is at the port in cycle P+7 or later.
These cycles hold while the thread wins the round-robin replay grant at every
step that makes a lookup. While another thread replays as well, a step that
waits for the grant delays itself and every later step by the cycles that it
waits.

3.10 Issue
----------

Each thread has two expansions. An expansion requests its target line (source
1) and then each line ``k`` lines after it whose vector bit ``k-1`` is set, in
increasing order (source 2). Each L1I slot carries one request and has its own
output register. In each cycle the fetch-directed queue is served first, and
expansions fill the remaining slots round-robin over the index
``thread * 2 + expansion``, at most one request from each expansion a cycle.
Slot 0 takes the first choice and slot 1 the second, and when only one slot
can take a request it takes the first choice. A request waits in its output
register unchanged until the L1I takes it.

Each slot has an output register and a skid entry behind it. A slot can take
a new request when its skid entry is empty, so the choice of requests depends
only on registered state and never on ``l1i_req*_ready`` of the same cycle.
When the L1I takes the request in the output register, the register loads the
skid entry if it holds a request, and otherwise the request chosen for the
slot in that cycle. A request chosen while the output register is held enters
the skid entry, so each slot delivers its requests in the order they were
chosen. With the L1I always ready the skid entries stay empty and each slot
carries a request every cycle. The fetch-directed queue advances when its
entries are chosen. A new target goes to expansion 0 of its
thread when that is idle, else to expansion 1. A request carries the thread,
the line and a 2-bit source. The two slots are independent, and the L1I takes
duplicate and reordered requests. The source codes are listed below.

================  =================
Source            Meaning
================  =================
0                 Fetch-directed
1                 Call target
2                 Function body
================  =================

``CTRL.ISSUE_OFF`` stops the expansions' requests while the
tables keep training. The round-robin choice has two found terms, one for the
first and one for the second expansion with a request, and both are gated
with the complement of the bit. While the bit is 1 the choice sees no
expansion. No expansion is offered to a slot, none advances, and the
round-robin pointer holds its value. Fetch-directed entries are taken into
the slots as with the bit at 0, since they are served first in any case. The
bit is taken from its ``axi_clk`` register without a synchronizer, because the
path from ``axi_clk`` to ``clk`` is a synchronous single-cycle path. The
choice of the ``clk`` cycle that begins at the edge completing the CTRL write
already sees the new value. A request of source 1 or 2 that is already in an
output register or skid entry is still sent. The resulting first and last
cycles at the port are given in the Marjoram-IPF interface, section 6.1.

An expansion that is busy when the bit is set keeps its line and vector, and
is offered again from the same line when the bit is cleared. A new target of
a thread with an idle expansion still loads into it and waits. When both
expansions of a thread are busy, a further target is dropped and counted in
``EXPANSION_DROPS``, as with the bit at 0, and this happens far more often
while the bit is 1. Lookups, table reads, training, table writes,
write-backs and the trackers go on by their usual rules. A target that
reaches an expansion is entered in its tracker, and tracker entries age and
are marked used as with the bit at 0. Every counter keeps counting its own
events, so ``CALL_REQUESTS`` stops rising after the last request of source 1
or 2 and ``FDP_REQUESTS`` counts every fetch-directed request. The bit acts on
all threads alike.

This form of the effect takes the fewest gates. Gating the two found terms
takes two AND gates and the complement of the bit. Gating at the slot outputs
instead would need a compare of the source on both slots, and would stall
fetch-directed requests behind a held request of source 1 or 2. Stopping only
the loading of new expansions would let a started expansion send up to 16
more lines.

3.11 Fetch-directed queue
-------------------------

The 4-entry queue behind the ``fdp_`` port loads requests into the L1I slots
in order, with source 0. Because the two slots are independent, the
L1I can take a newer request in one slot ahead of an older one held in the
other. ``fdp_req_ready`` is a register that is high when the
queue can take a request in that cycle. It is computed without the valid pin
of the cycle before, so it always keeps room for one request that may or may
not have been taken then, and a taken request is registered at the port
before it enters the queue. Requests of every thread pass,
whatever ``THREADS`` and the enables are.

3.12 Initialization walk
------------------------

After the ``clk`` reset ends, a 256-cycle walk writes zero to every set of all
40 macros. During the walk fetch-directed requests pass, predicted calls
update the histories without lookups, and commit records update the stacks,
trackers and histories without training, write-backs or useful updates.
``STATUS.INIT_BUSY`` is high while the walk runs and while ``clk`` is in
reset, except in the first cycle of a reset, in which it keeps its value
from the cycle before.

3.13 Resets
-----------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``axi_rst_n``
for ``axi_clk``. Each is synchronized in assertion and release by two
registers of its clock, so that the reset reaches the logic and the handshake
gates as a timed register output. The ``clk`` reset is registered once more
beside each unit, because a single register could not reach its 17,000
registers across the die in one cycle. Each unit's handshake gates take the
unit's own copy, so ports and logic enter and leave reset together. The
``clk`` domain is therefore in reset from the third rising edge at which
``rst_n`` is sampled low until the third rising edge at which it is sampled
high, and the ``axi_clk`` domain from the second rising edge at which
``axi_rst_n`` is sampled low until the second at which it is sampled high.
``scan_mode`` bypasses both synchronizers, and the unit copies are scan
registers.

* While ``clk`` is in reset, ``fdp_req_ready`` and ``l1i_req*_valid`` are low,
  ``bp_`` and ``cmt_`` records are ignored, and the histories, queues,
  trackers, stacks and counters clear. The initialization walk then follows.
* While ``axi_clk`` is in reset, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, the
  registers return to their reset values and a transfer in progress is
  abandoned. The ``clk`` domain continues with the reset values.
* An AXI access to a counter while ``clk`` is in reset completes with SLVERR.
* A commit record reaches the units two cycles after the port (C1), and a
  record at the port while ``clk`` is in reset is dropped.

The reset register gates those outputs directly, so no handshake completes in
the first cycle of a reset. Every clock gate enables its registers while their
domain is in reset, so that gated registers take their reset values.

4. Registers
============

The AXI4-Lite slave has a 12-bit byte address and 32-bit data, and handles one
transfer at a time. A write needs both its address and its data, and honours
``WSTRB``. The master may present AW and W in either order. The slave raises
``AWREADY`` and ``WREADY`` together one cycle after it has seen both valid
signals, so both are accepted in the same cycle, and raises ``ARREADY`` one
cycle after it has seen ``ARVALID``. The response follows two ``axi_clk``
cycles after valid. When a read and a write both wait, the slave serves the
kind that it did not serve last, and the write first after an ``axi_clk``
reset. Address bits [1:0] and the protection bits are ignored. Any access to
0x100 to 0x13C while ``clk`` is in reset, a write included, completes with
SLVERR. Reads of unused bits return 0. Writes to read-only registers complete
with OKAY and change nothing. An address outside the map completes with
SLVERR. The control registers are listed below.

=======  ================  ====  ==========  ==========================================
Offset   Register          Type  Reset       Fields
=======  ================  ====  ==========  ==========================================
0x000    ``CTRL``          RW    0x000000F1  [0] ENABLE, [1] ISSUE_OFF, [7:4] THREAD_EN
0x004    ``USEFUL_INIT``   RW    0x00000001  [1:0] useful bits of a new entry
0x008    ``TRACK_AGE``     RW    0x00000040  [7:0] age-out threshold, units of 16 cycles
0x00C    ``STATUS``        RO    0x00000000  [0] INIT_BUSY, [1] CLK_RESET
0x010    ``CTX0``          RW    0x00000000  [7:0] context of thread 0
0x014    ``CTX1``          RW    0x00000000  [7:0] context of thread 1
0x018    ``CTX2``          RW    0x00000000  [7:0] context of thread 2
0x01C    ``CTX3``          RW    0x00000000  [7:0] context of thread 3
=======  ================  ====  ==========  ==========================================

``CTRL.ISSUE_OFF`` exists from release 1.3 and reads 0 in earlier releases.
Like the other fields of ``CTRL`` it is written through byte lane 0 and
cleared only by the ``axi_clk`` reset. Its effect is given in section 3.10.

The counters are 32 bits wide, read-only, cleared by the ``clk`` reset and
wrap at 2^32. They take their increments through a register, so a read sees
an event about two ``clk`` cycles after it. They lie at ``0x100 + 4 * n``.

===  ======================  ===================================================
n    Counter                 Counts
===  ======================  ===================================================
0    ``LOOKUPS``             Slots that carried a lookup
1    ``LOOKUP_DROPS``        Lookup requests dropped at a full lookup queue
2    ``SIG_HITS``            Lookups with a signature hit
3    ``TARGET_HITS``         Lookups with a valid target of the thread's context
4    ``REPEATS``             Targets suppressed by the tracker
5    ``EXPANSION_DROPS``     Targets dropped for want of a free expansion
6    ``TRAININGS``           Trainings entered in the training queue
7    ``TRAIN_DROPS_QUEUE``   Trainings, write-backs and useful updates dropped at a full queue
8    ``TRAIN_DROPS_WAYS``    Trainings dropped for want of recorded ways
9    ``WRITES``              Slots that carried a write, a stale copy-write included, not counting the initialization walk
10   ``USED``                Tracker entries first marked used
11   ``AGED_UNUSED``         Tracker entries that aged out unused
12   ``REPAIRS``             History repairs
13   ``LENGTHENED``          Trainings allocated at more than 4 calls
14   ``CALL_REQUESTS``       L1I requests of source 1 or 2 accepted
15   ``FDP_REQUESTS``        L1I requests of source 0 accepted
===  ======================  ===================================================

5. Unit interfaces
==================

The signals between the units are listed below. All are registered at their
source unless marked. Line addresses are ``[47:6]`` and sent as 42 bits.

5.1 Lookup result, ``ipf_target_table`` to trackers and issue
-------------------------------------------------------------

Valid in the TRACK cycle of a lookup that found a target of the thread's
context.

=====================  =====  ===============================================
Signal                 Width  Meaning
=====================  =====  ===============================================
``lk_valid``           1      A target was found
``lk_thread``          2      Thread
``lk_line``            42     Target line
``lk_vector``          16     Line vector
``lk_sig_comp``        2      Winning component
``lk_sig_set``         8      Its set
``lk_sig_tag``         18     Its tag
``lk_sig_way``         3      Its way
``lk_sig_useful``      2      Useful bits of that entry
``lk_tgt_set``         7      Target set
``lk_tgt_way``         4      Target way
``lk_sig_stale``       1      A signature write to that entry was made in the lookup's TADDR or TREAD cycle
``lk_tgt_stale``       1      A new target was written to that index in those cycles
=====================  =====  ===============================================

5.2 Commit record, ``ipf_commit_in`` to the other units
-------------------------------------------------------

``cm_valid``, ``cm_thread`` (2), ``cm_kind`` (2: 0 line, 1 call, 2 return),
``cm_pc`` (46, ``[47:2]``) and ``cm_target`` (46), registered at the east
edge and again for the distance to the centre band. Kind 3, threads at or
above ``THREADS`` and disabled threads are dropped there. Each signature unit
takes its own copy of the record, reduced to ``cm_call`` (a committed call of
the unit's thread) and the 16-bit history element hashed between the two
registers, registered in the same cycle as ``cm_valid``.

5.3 Training, from the signature units and trackers to ``ipf_table_ctrl``
-------------------------------------------------------------------------

A committed call of thread ``t`` arrives in cycle C1 at the signature unit
and the tracker. The signature unit, the tracker (``tk_match``) and the stack
(``st_link``) register their parts for C2, and ``ipf_table_ctrl`` registers
them again for C3, so that the wires from the west and east bands end at
registers. The trackers register ``train_sets`` and ``train_tags`` in C1,
compare them in C2 and present ``tk_lengthen`` in C3. In C3 the training is
decided and ``tk_lengthen`` is registered with the call. The component is
chosen and the training enters the training queue in C4.

=======================  =====  ================================================
Signal                   Width  Meaning
=======================  =====  ================================================
``tr_valid``             1      Signature unit: a committed call
``tr_thread``            2      Its thread
``tr_line``              42     Its target line
``tr_sets``              4x8    Set indices of the committed history after call n-2
``tr_tags``              4x18   Tags of the same history
``tr_ways_valid``        1      Recorded ways of call n-2 are valid
``tr_ways``              4x7    Per component: hit, hit way, victim way
``tk_match``             1      Tracker: the call matched an entry
``tk_lengthen``          3      Tracker: bit k set asks for component k+1, valid in C3
``st_link``              8      Stack: position and push serial of the new entry
=======================  =====  ================================================

The trackers compare with the training signatures, which each signature unit
presents as ``train_sets`` and ``train_tags`` before the commit updates them.

5.4 Requests to the training queue
----------------------------------

``wb_valid``, ``wb_thread``, ``wb_tgt_set``, ``wb_tgt_way``, ``wb_line`` and
``wb_vector`` carry a stack write-back. ``uu_valid``, ``uu_comp``, ``uu_set``,
``uu_way``, ``uu_word`` (32) and ``uu_stale`` carry a useful-bit update, and
``uu_stale`` marks one that a signature write overtook while it waited for
its grant (section 3.6). The queue takes a training, a write-back and a
useful update in one cycle, in that order.

5.5 Write broadcast, ``ipf_table_ctrl`` to trackers and stacks
--------------------------------------------------------------

In each write slot: ``ws_sig_valid``, ``ws_sig_comp``, ``ws_sig_set``,
``ws_sig_way``; ``ws_tgt_new`` (a new target is placed), ``ws_tgt_set``,
``ws_tgt_way``; ``ws_link_valid``, ``ws_thread``, ``ws_link`` naming the
stack entry of the training that made it, which takes the target index
instead of being marked stale; and ``ws_tgt_ltag`` (35), the line tag of the
slot's target word, which the stack compares with the linked entry's line
(section 3.8). ``ws_tgt_ltag`` comes from the target part that the slot
registers in SREAD (``read_target``), loaded in the same cycle as the other
signals, so it adds wires but no register.

5.6 Issue
---------

Each tracker loads an expansion with ``exp_valid``, ``exp_line`` and
``exp_vector``. The issue unit returns ``exp_free`` for each thread, high when
an expansion of that thread is idle. The register unit sends
``CTRL.ISSUE_OFF`` to the issue unit as ``issue_off`` (section 3.10).

6. Clocks, modes and budgets
============================

``clk`` is 847 ps (1.18 GHz). ``axi_clk`` is ``clk`` divided by two at the chip
clock generator, 1694 ps with rising edges aligned to ``clk``, and paths
between the two are timed as synchronous single-cycle paths. In mode ``func``
both clocks run at speed with ``scan_en`` and ``scan_mode`` held at 0. In mode
``shift`` both clocks are 10 ns with ``scan_mode`` held at 1 and ``scan_en``
left free, so that the scan paths of registers behind clock gates are timed.
The flow's own constraints leave both free. Setup is checked at SS (0.63 V,
100 C), and hold at SS and FF, with 25 ps setup and 8 ps hold uncertainty and
5% derates early and late. The macros have typical views only and take a 10%
derate, so every figure that rests on them is an estimate.

The port budgets below come from the requirements. The internal time is the
period less the external delay and the setup uncertainty.

========================  ===========  ========  ===============================
Ports                     Clock        External  Internal time
========================  ===========  ========  ===============================
``bp_*``, ``fdp_*`` in    ``clk``      340 ps    482 ps to the first register
``cmt_*``                 ``clk``      465 ps    357 ps, registered with no logic ahead
``l1i_*`` in and out      ``clk``      380 ps    442 ps
``s_axi_*`` in and out    ``axi_clk``  845 ps    824 ps
``fdp_req_ready``         ``clk``      340 ps    482 ps, project budget
========================  ===========  ========  ===============================

Minimum external delays are 0. The resets and scan ports are budgeted by the
project at half the period of their clock.

6.1 Stage budgets
-----------------

Every register-to-register stage of ``clk`` has the period less the setup
uncertainty, the skew target of section 6.2 and the clock derate loss of a
300 ps tree, which is 847 - 25 - 30 - 10 = 782 ps. Cell and net delays count
against it with their 5% late derate. The macros have typical views only, so
their 218 ps clock to output is taken with the 10% derate as 240 ps, and
their 50 ps setup and hold checks as 55 ps each. A kit scan flop
(``SDFHx1``, RVT, SS) has about 87 ps clock to output under a light load,
91 ps derated, and about 43 ps setup.

The budgets of the lookup stages (section 3.3) are listed below. The last
column is the longest route that the floorplan of section 7 gives the stage.

=====  ==========  ===========  ===============  ===========================================
Stage  Launch      Capture      Logic and wire   Longest route
=====  ==========  ===========  ===============  ===========================================
SIG    flop, 91    flop, 43     648 ps           Within the west band
SLOT   flop, 91    macro, 55    636 ps           About 180 um, centre band to the farthest signature macro
SREAD  macro, 240  flop, 43     499 ps           Beside the macro, in its channel
SEL    flop, 91    flop, 43     648 ps           About 200 um, signature channel to the target-access registers
TADDR  flop, 91    macro, 55    636 ps           About 100 um, access registers along the target column
TREAD  macro, 240  flop, 43     499 ps           Beside the macro, in the target channel
TRACK  flop, 91    flop, 43     648 ps           About 200 um, target channel to a tracker
ISSUE  flop, 91    flop, 43     648 ps           East band to the north edge
=====  ==========  ===========  ===============  ===========================================

A repeated route on M5 with LVT buffers every 100 to 150 um takes about
0.75 ps per um at SS. That figure is an estimate from the kit's SS Liberty
and minimum-width M5 resistance and capacitance, and the first placement
replaces it. SEL was the tightest stage in the plan, with about 385 ps of
logic left after a 320 um route, and the first synthesis missed it by about
400 ps. It now ends at the target-access registers beside the target macros,
and TADDR drives the macros from them, so the ninth cycle that the latency
requirement allows is spent on this route (section 3.3).

The port stages take the internal times of the port budget table. Port budgets
count from the mean clock arrival, and a port register may lie 30 ps from
it, so 30 ps is taken off as well. What is left for the input buffer, the
route and any logic is listed below.

=================================  ========  ===========  ======================================
Path                               Internal  Less         Left
=================================  ========  ===========  ======================================
``bp_``, ``fdp_`` pin to register  482 ps    30 + 43      409 ps
``cmt_`` pin to register           357 ps    30 + 43      284 ps, buffer and route only
``l1i_reqN_ready`` to register     442 ps    30 + 43      369 ps
Output register to ``l1i_`` pin    442 ps    30 + 91      321 ps, reset gate included
``s_axi_`` pin to register         824 ps    30 + 43      751 ps
Register to ``s_axi_`` pin         824 ps    30 + 91      703 ps, reset gate included
=================================  ========  ===========  ======================================

A path from ``axi_clk`` to ``clk`` is launched at an ``axi_clk`` edge and
captured at the next ``clk`` edge, 847 ps later, and a path the other way has
847 ps or 1694 ps. Both are timed as register-to-register stages of
``clk``, less the 20 ps allowed between the two trees.

6.2 Clock tree
--------------

Both clock pins enter at the south edge near x = 135 um. The ``clk`` tree
drives about 25,000 registers, the clock gates and the 40 macro clock gates,
each of which sits beside its macro's clock pin. The ``axi_clk`` tree drives
the registers of ``ipf_regs``. The targets at SS are listed below.

===================================  ==============  ==================================================
Target                               Value           Reason
===================================  ==============  ==================================================
Skew within each clock               30 ps           Taken from every stage budget, 3.5% of the period
Insertion delay                      300 ps          Bounds the derate loss of unshared clock path
Port registers                       within 30 ps    Port budgets count from the mean clock arrival
                                     of the mean
``axi_clk`` against ``clk``          within 20 ps    Paths between them are single-cycle
Clock pin slew at typical            60 ps           Sign-off limit for the kit
===================================  ==============  ==================================================

The trees are built from SLVT buffers (BUFx12f to BUFx24), every clock gate
is the kit's x4 SLVT gate, and the buffers that delay ``axi_clk`` to ``clk``
are SLVT too, so that both trees scale alike from FF to SS. One such buffer
moves the two clocks about 14 ps apart at SS and 9 ps at FF, so the chain
keeps a buffer only where it brings the worse corner at least 2 ps closer,
because routing makes the chain slower at SS than the placement estimate
(run R10). With LVT buffers
the routed tree reached 312 ps of insertion at SS (R05). SLVT serves no other
cell, and the trees take 2.4% of the cells (R06).

The tree builder's balance is trimmed twice. On the global routes, one
clock buffer or gate on the path of the latest or earliest register is
stepped up or down at a time, and kept where the spread falls by 0.2 ps or
more. After detailed routing, the spread of ``clk``'s register arrivals is
measured on the extracted wires at SS and FF. Where the wider of the two
is over 28 ps, 2 ps inside the target, the clock buffers and gates on the
paths of the registers within 1.5 ps of either end, at any level up to the
root, are each tried at every size of their family, up and down, since in
these trees a smaller buffer often speeds its branch by loading the stage
above it less. The best move of each round is kept if it narrows the
wider spread by 0.2 ps or more and leaves the flow's worst setup and hold
slack at or above the lower of their start values and 5 ps. The moves are
then routed as an ECO. Revision A's routed spread, 26.1 ps, needs no move.
In revision B, routed at 33.2 ps, the buffer that feeds the latest branch
goes from BUFx24 to BUFx12f and one above the earliest registers from
BUFx16f to BUFx10, and the spread falls to 27.3 ps at SS and 23.0 ps at FF
(run R25).

With 5% derates early and late, every picosecond of clock path that a
launching and a capturing register do not share costs 0.1 ps of slack. A
300 ps tree whose branches part in its last third therefore costs at most
10 ps, which the stage budgets of section 6.1 include. A deeper tree, or one
that branches near the root, eats into the logic budget of every stage.

In mode ``shift`` the scan hops from a register's output to the next scan
input have no logic, so their hold margin at FF is the flop's clock to
output less the skew between the two registers. Chains are stitched by
location, so most hops share their last clock buffer, and hops that cross
branches of the tree get hold buffers in repair.

7. Floorplan
============

The block is delivered in two outlines of the same netlist. Revision A is a
rectangle of 265.842 x 190.350 um (1.40:1), long east-west, with its origin
at the south-west corner. Revision B keeps revision A's origin, height,
keep-out and west, north and south pins, and moves the east edge west to
242.190 um. Both outlines, with their cores, pins and pin order, are those
of release 1.0 (section 7.1). Utilization is placed standard cells (taps,
clock cells, fanout trees and repair included) plus macros, over the core
less the keep-out. The floorplan
follows the data flow from west to east in five bands: west (input
registers, fetch-directed queue, speculative histories), signature (24
macros in 4 rows of 3 facing pairs), centre (committed histories, table
controller, registers and counters at the south end), target (16 macros in
8 rows of one facing pair) and east (commit input, trackers, stacks, issue
at the north end).

The keep-out of the process and thermal monitor lies at (114.048, 112.050) to
(129.048, 127.050) um in both outlines. No cell or macro is placed there, and
M1 to M4 are blocked over it. Pins are on M4 at the west and east edges and
on M5 at the north and south edges. Signals use M1 to M7, and M8 and M9 are
left to the chip grid.

7.1 Die size
------------

The core must hold the routed cells and the macros at 60%. Taps, port
buffers, the ``scan_en`` and reset trees, the clock trees and timing repair
added 14 to 16% to the scan netlist's cell area in the routed trials of run
R06, and the die is sized for a growth of 15%. The outline was derived
from release 1.0's netlist, with 12,913 um2 of standard cells and a core of
48,650 um2 at 60%, and later releases keep it because the chip floorplan
holds it. The layout flow still sizes a die from the netlist, but only
prints it as a check. The areas of release 2.0's netlist are listed below.

=====================================================  ===========
Item                                                   Area (um2)
=====================================================  ===========
Standard cells of the scan netlist                     13,133
Routed standard cells, netlist x 1.15                  15,103
24 signature macros, 8.36 x 42.0 um                    8,427
16 target macros, 16.72 x 21.6 um                      5,778
Total placed                                           29,308
Core at 60% utilization, 29,308 / 0.60 + 225 keep-out  49,071
=====================================================  ===========

The die of aspect 1.40 with a core margin of 2.16 um (eight rows) holds a
core of area C when (1.40 h - 4.32)(h - 4.32) = C. For release 1.0's
48,650 um2 this gives a die height h of 190.1 um. The core height is
rounded up to 689 rows of 0.27 um (186.030 um), and the core width to 4,843
sites of 0.054 um (261.522 um). The die is then 265.842 x 190.350 um
(50,603 um2), of aspect 1.397. Release 2.0's netlist would need a die of
266.976 x 191.160 um at 60%. Its utilization of the kept core is listed in
section 7.4.

The macro columns fit with room to spare. The target column is 8 x 21.6 +
7 x 1.008 = 179.856 um and the signature column 4 x 42.0 + 3 x 1.008 =
171.024 um, where stacked macros stand 1.008 um apart so that every macro
origin and pin lies on the 0.048 um M4 track pitch. Both columns are
centred in the core's height. A column needs a 1 um halo at each end, so
the core could be as low as 181.98 um, and the taller core of the 1.40:1
outline leaves 3.1 um above and below the target column.

7.2 Bands
---------

The macro bands are set by the macro pitches, and the logic bands share the
rest of the width in the ratio 50 to 57 in both outlines. A facing pair is
two macro columns with their pins towards a shared channel, the west column
mirrored (MY) and the east column in R0. Each macro band has a 2 um halo at
each side. The bands of revision A are listed below from west to east.

=========  ================  ======  ===============================================  =================================================
Band       x (um)            Width   Derivation                                       Contents
=========  ================  ======  ===============================================  =================================================
West       0 to 24           24      Fixed                                            ``bp_`` and ``fdp_`` registers, fetch-directed queue, speculative histories
Signature  24 to 112.16      88.16   3 pairs of 8.36 + 10 + 8.36, 2 um apart, halos   24 macros in 4 rows of 3 pairs, compare logic in the channels
Centre     112.16 to 160.87  48.71   50 / 107 of the remainder                        Committed histories, table controller, longest match, registers and counters at the south end
Target     160.87 to 210.31  49.44   1 pair of 16.72 + 12 + 16.72, halos              16 macros in 8 rows of 1 pair, compare and way select in the channel
East       210.31 to 265.84  55.53   57 / 107 of the remainder                        Commit input, trackers, stacks, issue at the north end
=========  ================  ======  ===============================================  =================================================

The keep-out lies 1.9 um inside the west side of the centre band, so the
routes from the signature channels to the target channel pass south or north
of it, or over it on M5 to M7.

7.3 Pins
--------

The pin counts follow from the ports. They are placed as listed below, and
every north and south pin lies at least 5 um west of revision B's east edge
(section 7.4), so that both outlines share their coordinates.

=====  ====  =====  =====================  ==============================================
Edge   Pins  Layer  Span                   Placement
=====  ====  =====  =====================  ==============================================
West   141   M4     Middle of the edge     ``bp_`` and ``fdp_``, 0.576 um pitch
North  96    M5     x = 206.6 to 229.4 um  ``l1i_``, 0.24 um pitch (5 tracks), centred on x = 218
East   97    M4     Middle of the edge     ``cmt_``, same order and y in both revisions
South  150   M5     x = 112 to 200 um      ``s_axi_``, clocks at x = 135 and 136.9, resets, scan
=====  ====  =====  =====================  ==============================================

7.4 Revision B
--------------

Revision B is laid out from revision A's scan netlist, which is the
synthesized netlist with its scan flops and the chains that revision A's
placement drew, before any layout buffering or resizing. Placement, clock
trees, repair and routing are redone, and the chains keep revision A's
order bit for bit. Repair only sizes and buffers, and never rebuilds logic
or swaps pins, so that the final netlist differs from the scan netlist in
sizes and buffers alone. The east edge was derived, like revision A's
outline, from release 1.0's routed design, moved west until that design
filled 66% of the core. The core is then 29,055 / 0.66 + 225 = 44,248 um2,
which is 237.86 um wide at 186.03 um, rounded up to 4,405 sites
(237.870 um), and the east edge lies at 242.190 um. Release 2.0's netlist
at 66% would put the edge at 244.242 um. The last north pin, at 229.4 um,
is 12.8 um west of the kept edge. East pins keep their order and their y
coordinates, and move with the edge. The two outlines compare as follows.

============================================  ==========  ==========
Figure                                        A           B
============================================  ==========  ==========
Die (um)                                      265.842     242.190
Die area (um2)                                50,603      46,101
Aspect ratio                                  1.40        1.27
Utilization, release 1.0's netlist, planned   60.0%       66.0%
Utilization, release 2.0's netlist, planned   60.5%       66.6%
Utilization, routed with spares (run R23)     60.4%       66.3%
Centre band width (um)                        48.71       37.66
East band width (um)                          55.53       42.93
============================================  ==========  ==========

Both logic bands lose width in revision B, the east band by 23% and the
centre band by 23%, so the ratio of 50 to 57 is kept. No logic band may
exceed 65% local density. The densities of the routed bands of both
outlines, spares included, are measured by the band density check. In run
R23 the densest is revision B's west band at 63.9%, and the call-target
stacks stay in the east band, which reaches 63.6%.

8. Power grid
=============

VDD and VSS use the M1 and M2 followpins and M5, M6 and M7 straps, the M7
straps being the block's supply pins. The chip grid feeds them at the
crossings with its M8 straps, taken at a 20 um pitch for each rail. The static
drop limit is 2.5% of the supply per rail (17.5 mV at the typical corner).

8.1 Current
-----------

The macros' Liberty views charge 1.345 pJ at each clock edge, which is
3.17 mW at 1.18 GHz, and sign-off adds 1.4 mW to every ``fakeram7_256x32``
and 1.6 mW to every ``fakeram7_128x64``. Each macro's clock is gated by its
chip enable, so an idle macro draws only the added figure. In the sustained
workload the 24 signature macros are taken as read in every cycle, and the
target macros at an average of 4.5 accesses a cycle (one for each lookup hit
and write, all 16 for each search). The estimate is listed below.

============================  =============  ==========  ========
Item                          Clocked        Added       Total
============================  =============  ==========  ========
24 signature macros           24 x 3.17 mW   24 x 1.4    110 mW
16 target macros              4.5 x 3.17 mW  16 x 1.6    40 mW
Standard cells (estimate)                                50 mW
Block                                                    200 mW
============================  =============  ==========  ========

At 0.70 V this is 285 mA in each rail, or 3.9 W/mm2 over the die. The
densest part is the signature rows, with about 115 mW in 88 x 171 um, or
11 uA/um2. Dense logic is taken at twice the average of the standard cells,
4.5 uA/um2. Macro current enters at the macros' M4 supply pins and never
passes through the followpins.

8.2 Drop budget
---------------

The 17.5 mV limit is shared by the three parts of the path from the M8
crossings to a cell. The M7 mesh gets the largest part, because its feed
points are 20 um apart and it carries the whole current. The followpins get
the smallest, because their strap pitch is the only freedom that they have.
The split and the drop estimated for the straps of section 8.3 are listed
below.

=========================================================  ==========  =============================
Part                                                       Budget      Estimate (worst place)
=========================================================  ==========  =============================
M7 mesh, from the M8 crossings to the M6 vias              6.0 mV      4.4 mV (signature rows)
Via stack, V6 to V2 with the M6 and M5 straps              7.0 mV      4.9 mV (signature macro)
Followpins, M2 and M1 between M5 straps                    4.5 mV      1.2 mV (dense logic)
Total                                                      17.5 mV     9.3 mV (macro), 8.3 mV (cells)
=========================================================  ==========  =============================

Each strap is taken as fed at both ends, with its current drawn evenly, so
its drop is ``J x p x (rho / w) x L^2 / 8`` for current density ``J``, strap
pitch ``p`` per rail, sheet resistance ``rho``, width ``w`` and feed distance
``L``. The sheet resistances are the kit's minimum-width figures (M1 1.27,
M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm per square), and a via cut is
17.2 ohm (V1 to V3), 11.8 ohm (V4, V5) or 8.2 ohm (V6). The estimate leaves
out the spreading between crossing straps, which lowers the drop, and
current peaks within a band, which raise it. The margin of about 8 mV
covers both until sign-off measures the grid.

8.3 Straps
----------

The straps that the estimate assumes are listed below. Every pitch is per
rail, with the VDD and VSS straps side by side.

=========  ==========  =========  =========  ==================================================
Layer      Direction   Width      Pitch      Notes
=========  ==========  =========  =========  ==================================================
M1, M2     horizontal  0.018 um   0.54 um    Followpins on every row, M1 and M2 joined along the row
M5         vertical    0.5 um     12 um      Two straps of each rail over every macro column, on its M4 supply pins
M6         horizontal  0.5 um     10 um      At least 8 cuts at each M5 crossing
M7         vertical    0.5 um     10 um      Block supply pins, at least 8 cuts at each M6 crossing
=========  ==========  =========  =========  ==================================================

The straps take about 8% of M5 and 10% of M6 and M7 for both rails. No M1
to M4 strap crosses the keep-out.

9. Test
=======

Every register except the reset synchronizers is a scan flop, with
synchronous reset. There are 16 chains, 0 to 14 on ``clk`` and 15 on
``axi_clk``, stitched by location after global placement. No chain ends on a
synchronizer's first stage. ``scan_en`` drives the test enable of every clock
gate.

9.1 Chains
----------

The chains are balanced within their clock. The sizes below are those of
the scan netlist of RTL freeze, which both outlines share.

=======  ===========  ================  ==========================
Chains   Clock        Registers         Shift of one load at 10 ns
=======  ===========  ================  ==========================
0 to 14  ``clk``      1,220 or 1,221    12.21 us
15       ``axi_clk``  88                0.88 us
=======  ===========  ================  ==========================

Chain 15 holds the control registers and the AXI4-Lite slave state. It is
short, and a load takes as long as the longest ``clk`` chain.

10. Spare cells
===============

Spare cells are added to each routed layout, so that a late fix can be made
in the metal layers alone. The spare stage runs after detailed routing and
fill, and places the spares in clusters in the gaps that the fill cells
held. No routed cell, pin or clock wire moves, and the spares do nothing
until a metal change connects them. Every spare, tie cell and tie net is
named with the prefix ``spare_``, a cluster's cells
``spare_c<N>_<kind><copy>`` and its ties ``spare_c<N>_tie<copy>``.

10.1 Cluster
------------

The mix follows the late fixes that a block of this kind needs most often.
A condition gated by a register bit takes a NAND2 or NOR2 with an inverter.
A term added to an enable or a compare takes an AND-OR or OR-AND gate. A
select in a data path takes the AND-OR 2-2 gate with an inverter. A counter
that must saturate, or a compare of two fields, takes XOR or XNOR gates. A
new long wire takes the buffer, and a changed reset value or a new state
bit takes the flop. Every spare is an RVT cell, the flavour of most of the
block's cells, at the drive that the design uses most. One cluster holds
the cells listed below.

=========  =======================  =====  =============================================
Kind       Cell                     Count  Typical use
=========  =======================  =====  =============================================
inv        ``INVx1_ASAP7_75t_R``    2      Inverted select or enable
nand2      ``NAND2x1_ASAP7_75t_R``  2      Gating by a register bit
nor2       ``NOR2x1_ASAP7_75t_R``   2      Gating by an active-low bit
ao21       ``AO21x1_ASAP7_75t_R``   1      Term added to an enable
oa21       ``OA21x2_ASAP7_75t_R``   1      Term added to a condition or compare
ao22       ``AO22x1_ASAP7_75t_R``   1      Two-way select in a data path
xor2       ``XOR2x2_ASAP7_75t_R``   1      Compare, parity, counter saturation
xnor2      ``XNOR2x2_ASAP7_75t_R``  1      Equality compare
buf        ``BUFx4_ASAP7_75t_R``    1      Buffer on a new long wire
flop       ``SDFHx1_ASAP7_75t_R``   1      New state bit or changed reset value
tie        ``TIELOx1_ASAP7_75t_R``  2      Holds the cluster's inputs low
=========  =======================  =====  =============================================

The 13 spares of a cluster take 1.63 um2 with their ties and are laid on
two adjacent rows, about 3 um wide. Each cluster has its own two tie cells,
and every input of its spares, the flop's clock, scan enable and scan
input included, is tied low by them, at most 16 inputs to a tie. The
spares' outputs are left open. The router and repair leave the spares and
their tie nets alone.

10.2 Placement
--------------

The clusters' places are found from the floorplan's bands and the routed
cells, with no place given by hand. A cluster centre lies on a row at
least 1.5 um clear of every macro halo and the keep-out, on a 3 um grid.
The centres are chosen greedily, each taking the most cells not yet covered,
in four passes.

1. The cells within 6 um of the core's east edge, from centres as near it.
2. The cells of a band that has no room for a cluster, from centres in the
   bands beside it, within 33 um.
3. Every other standard cell, within 24 um.
4. The registers of the call-target stacks, the table controller and the
   issue logic, within 16 um, so that these units get the denser clusters.

A band takes no cluster once its density would pass 64.6%, which keeps it
under the 65% limit. The 24 um radius leaves 6 um of the 30 um target for a
cluster's own width and the 3 um grid. Pass 2 serves a band that has no
room for a cluster at the start. In release 2.0 every band has room, so
pass 2 places nothing. Passes 1, 3 and 4 end with 6, 69 and 102 clusters in
revision A and with 6, 66 and 97 in revision B.

10.3 Targets
------------

The targets and the figures of the spare check (run R23) are listed below,
for both outlines. Distances are Manhattan, between cell centres, from every
function cell of the final layout to the nearest spare of each kind.

=============================================  ============  =================  =================
Target                                         Limit         Revision A         Revision B
=============================================  ============  =================  =================
Spares, share of the function cells            1% to 2%      1,326 (1.43%)      1,261 (1.38%)
Clusters, with two ties each                                 102                97
Worst distance to each combinational kind      30 um         27.5 um            27.8 um
Worst distance to a spare flop                 60 um         28.1 um            27.9 um
Clusters by band, west to east                 one or more   11, 26, 24, 8,     10, 27, 23, 8,
                                                             33                 29
Clusters at the east edge (within 8 um)        one or more   8                  7
Mean distance, dense units against the rest    smaller       7.14, 9.22 um      6.99, 8.84 um
Densest logic band with the spares             65%           55.2%              63.9%
Spares in the keep-out or a macro halo         none          none               none
=============================================  ============  =================  =================

The spare flop is placed with the other kinds, which brings every cell
within the combinational reach of a flop and meets the 60 um target with
room to spare.

10.4 Cost
---------

The spares add leakage and untestable faults, and nothing else. Their
leakage at the typical corner, from the Liberty views' state-averaged
figures, is 188 nW in revision A and 179 nW in revision B, which is 0.13%
and 0.12% of the standard cells' leakage. The spare flops are left out of
the scan chains, and the inputs of every spare are tied. Their stuck-at
faults can be neither set nor seen, so they are untestable. They are 0.80%
of the fault sites in revision A and 0.77% in revision B, and the stuck-at
coverage counted over all faults falls by those amounts. Coverage counted
over testable faults is unchanged.

10.5 Use in a metal change
--------------------------

A metal-only change keeps every base layer of the release that it changes,
which is judged against that release's final DEF with ``base_layers`` kept.
The spares are connected on M1 to M7, as the block's signal routing is. A combinational
spare is connected by removing its inputs from the tie net and wiring them
and its output to the nets of the fix. Unused inputs of a used spare stay
on the tie, which is low. A spare flop is used as follows.

- Its clock pin leaves the tie and is joined to a leaf net of the ``clk``
  tree in the same region, so that the tree's skew changes by one load.
- It has no reset pin. A reset value is made by a spare AND-OR or OR-AND
  gate on D with the synchronized reset, as the block's other registers
  are.
- Its scan enable and scan input stay tied low, so the new register stays
  out of the chains. Stitching it into a chain would change the chain's
  length and order, which the test program would then follow.

A used spare is renamed only in the change's own records, so that the
frozen table of the metal change can name it.
