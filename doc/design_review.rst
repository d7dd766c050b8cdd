.. ===========================================================================
.. design_review.rst : design review findings and their cover
.. ===========================================================================

==============================
Marjoram-IPF design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work began,
and each finding was shown with a failing case. Rows DR-1 to DR-14 are the
first review, rows R2-1 to R2-5 the second review of the changed plan, and
rows R3-1 to R3-3 the review of the landed layout of revision A (runs R06
to R09) and its documents. Row R4-1 is the functional bug that release 1.0
carried, fixed by the ECO of release 1.1. Rows R5-1 to R5-4 are the findings
on release 1.3, fixed in release 2.0, a new layout of both outlines.
Each fix is described as the Marjoram-IPF specification now states it. Bench
runs are named as ``+test=NAME`` selects them.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - One wrong-path call in the in-flight queue made every later commit
       mismatch the head, clear the queue and reload the history, so the
       history never settled and lookup signatures never matched training
       signatures. An unpredicted call or a ``clk`` reset with calls in
       flight started the same loop.
     - serious
     - A commit is compared with every in-flight entry. Older entries are
       dropped on a later match, the queue is kept on no match, and the
       history is rebuilt and replayed.
     - Bench runs ``repair`` and ``reset``
   * - DR-2
     - A training took a search slot and a write slot, so one training in
       four commits halved the lookup rate while the throughput figures
       still passed.
     - serious
     - Every table update takes one slot, its write. Ways are recorded by the
       lookup, and the target search rides on a target access that a lookup
       leaves unused.
     - Bench run ``workload`` (``table_lost_slots``, ``table_busy_pct``)
   * - DR-3
     - A context whose target changed was allocated in a second way with the
       same tag, so one set held the tag twice and every change added a copy.
     - serious
     - The lookup records the way that hit, a training on that tag rewrites
       it, and a double hit takes the lower way.
     - Bench run ``retarget``, with the check that no set holds one tag
       in two ways
   * - DR-4
     - The lengthen request was made when the wrong prefetch aged out, after
       the training that it should have steered, so length 8 was never
       allocated and an unrelated training took the request.
     - serious
     - A training compares its own signatures with the thread's unused
       tracker entries, and a match at length L allocates 2L.
     - Bench run ``retarget``
   * - DR-5
     - Useful bits were only decremented, so a hot entry lost its place to
       new allocations in its set.
     - serious
     - An age-out increments the useful bits of a used entry and decrements
       those of an unused one.
     - Bench run ``useful``
   * - DR-6
     - The in-flight queue compared call sites only, so a mispredicted
       indirect target stayed in the history for up to 32 lookups.
     - minor
     - The queue compares the whole element of site and target.
     - Bench run ``repair``
   * - DR-7
     - ``fdp_req_ready`` and ``l1i_req*_valid`` came from registers that
       still held 1 in the first cycle of reset, so a transfer completed into
       logic being cleared.
     - serious
     - The registered reset gates ``fdp_req_ready``, ``l1i_req*_valid`` and
       the AXI ready and valid outputs directly, within the port budgets.
     - Bench runs ``reset`` and ``axi``, with transfers in the
       first cycle of each reset and in the first cycle after it
   * - DR-8
     - Eight target rows did not fit the die height, the target pair did not
       fit its band, and the signature band was too narrow for its pairs.
     - serious
     - Band widths and row heights are derived from the macro pitches with
       1 um between stacked macros and 2 um halos, and the die is estimated
       at about 269 x 192 um.
     - Floorplan report at the first placement and the floorplan check in CI
   * - DR-9
     - A register behind a clock gate whose enable stayed low in reset never
       reset, and its unknown value reached ``l1i_req*_valid``.
     - minor
     - Every clock gate enables its registers while their domain is in reset.
     - Four-state simulation after reset
   * - DR-10
     - With the L1I stalled, new targets were tracked although the issue
       unit dropped them, so their commits counted as used and they were
       neither trained nor prefetched.
     - minor
     - A target is tracked only when its thread has a free expansion, and a
       drop is counted in ``EXPANSION_DROPS``.
     - Bench run ``stall``
   * - DR-11
     - The IR budget left out the 3.2 mW of Liberty clock power of each
       macro, so the grid sized for 94 mW would drop about 5.9%.
     - serious
     - Each macro is clocked through a gate on its chip enable, the grid is
       sized for 200 mW, and the 17.5 mV limit is split between the layers.
     - Sign-off ``ir`` check, and the current and drop budget of the
       specification
   * - DR-12
     - In revision B the trackers, stacks and issue logic filled the east
       band to 70 to 78% density, the densest band of the smaller die.
     - serious
     - Revision B's bands are allocated afresh with no logic band above 65%
       density, and the stacks may move west. Densities are recomputed from
       the first synthesis.
     - Per-band density report of the floorplan for both revisions, and the
       revision B layout runs
   * - DR-13
     - With ``scan_en`` held at 1 in the flow, the clock gates passed no edge
       in the timer, so shift-mode hold on the scan hops was never repaired.
     - serious
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, and
       only the sign-off modes hold them.
     - Sign-off hold check in mode ``shift`` at FF
   * - DR-14
     - Revision B is about 245 x 192 um, which is 1.28:1 and not 1.4:1.
     - minor
     - None. The ratio applies to revision A, and revision B is that outline
       less an east strip with its west, north and south pins fixed.
     - Pin comparison, with zero moves
   * - R2-1
     - The shift mode held ``scan_en`` at 1, so sign-off itself never timed
       the scan paths of registers behind clock gates.
     - serious
     - The shift mode holds only ``scan_mode`` at 1 and leaves ``scan_en``
       free.
     - Sign-off hold check in mode ``shift`` at FF
   * - R2-2
     - Calls on a wrong path that never committed stayed in the in-flight
       queue, and enough of them filled it for good.
     - serious
     - A predicted call that finds the queue full discards the oldest entry.
     - Bench run ``repair``, with more than 16 wrong-path calls
   * - R2-3
     - The reset asserted asynchronously, so its assertion reached running
       logic and the handshake gates on untimed paths.
     - serious
     - The reset is synchronized in assertion and release, and the outputs
       are gated from the registered reset.
     - Bench runs ``reset`` and ``axi``, and sign-off timing of the
       reset register paths
   * - R2-4
     - A vector write-back could overwrite a target that had meanwhile
       replaced the original one at the same index.
     - serious
     - Tracker entries watch target writes that place a new target at their
       index and pass the stale bit to the stack entry, whose write-back is
       then skipped at the pop. A write-back that such a target makes stale
       after the pop is dropped wherever it waits, in the stack's request,
       the training queue or the pending-write buffer (specification,
       section 3.6).
     - Bench runs ``writeback`` and ``race_writeback``, and the sign-off
       fault ``stale_writeback_written``, which writes a stale write-back
   * - R2-5
     - A prefetch that aged out unused asked for no longer signature, once
       its tracker entry had gone.
     - serious
     - An unused age-out enters the thread's lengthen list, which training
       compares as well.
     - Bench run ``useful`` and the ``LENGTHENED`` counter
   * - R3-1
     - The die was 1.46:1 against the required 1.4:1. The target column
       sets only a least height (181.98 um of core), and the same core area
       also fits at 1.40:1 with the column centred.
     - minor
     - Revision A is drawn at 1.40:1 around the core that 60% needs
       (265.842 x 190.350 um), the target column is centred, and revision
       B keeps that height. The floorplan check fails an aspect off 1.40 by
       more than 0.01.
     - Run R10, the floorplan check on every build, and its bad case
       ``tests/cases/floorplan_aspect_bad.def``
   * - R3-2
     - The round-robin pointers of the issue unit and the shared tracker
       could hold values past their range, so eight reads fell past the end
       of their vectors. The equivalence proof held only with an x of the
       RTL taken as any value.
     - serious
     - Pointers and indexes are sized to their range, and the unused codes
       at THREADS = 3 read defined values. The proof now holds every RTL x
       to each of its values.
     - Bench and both mutant draws on the new RTL, and the equivalence of
       both outlines' final netlists (run R10)
   * - R3-3
     - Setup, hold, power and IR-drop figures that rest on the macros'
       typical-only views and the assumed macro power were given without
       saying so.
     - minor
     - These figures are marked as estimates in the README, the
       specification and the integration notes.
     - The README's table of targets and results
   * - R4-1
     - The stack named an entry by its position and a 4-bit push serial. A
       training decided 16 or more pushes after its call named a newer
       entry at the same position with the same serial, which took a wrong
       target index, and its write-back on return overwrote an unrelated
       target entry with its vector. Release 1.0 listed it as a known
       weakness.
     - serious
     - The write broadcast carries the trained line's tag from the target
       part registered in SREAD, and an entry takes the index only when the
       trained line equals its own (specification, sections 3.8 and 5.5).
       No register is added. Release 1.1 carries the change into both
       routed 1.0 layouts as an ECO.
     - Bench run ``alias``, which fails on release 1.0 (run R14) and passes
       on release 1.1; the deliberate test bug of both 1.1 sign-off
       configurations; the alias run on both releases' final netlists
       (runs R15 and R16)
   * - R5-1
     - A useful-bit update was judged stale only as its tracker entry aged
       out, and was then carried whole to the write slot. A training that
       rewrote the signature entry in the meantime was overwritten by the
       update, so the signature led to the old target again (60 of the
       bench's 192 races at ``TRACK_AGE`` 0, and 5 of 16 with a full
       tracker).
     - serious
     - The update is compared with every signature write to its entry made
       from its age-out to its own write slot, at each place where it
       waits, and is dropped on a match. It keeps its write slot
       (specification, section 3.6).
     - Bench run ``race_useful``, which fails on release 1.3's RTL, and the
       sign-off fault ``stale_useful_written``
   * - R5-2
     - A write-back was judged stale only at the pop. A new target that a
       training placed at its index after the pop was overwritten by the
       write-back, so the replaced target stood until the new target's own
       return (returns 4 to 7 cycles after the trained call's commit).
     - serious
     - As for R2-4.
     - Bench run ``race_writeback``, which fails on release 1.3's RTL, and
       the sign-off fault ``stale_writeback_written``
   * - R5-3
     - A write-back that moved into the pending-write buffer in a search's
       TREAD cycle was written before the search's decision without being
       compared by it. The decision, made from the older word, then wrote
       the older vector back under the new context (returns 1 to 3 cycles
       after the trained call's commit).
     - minor
     - A write-back or useful-bit update waits at the head of the training
       queue while a search is in TREAD or DECIDE, so it enters the buffer
       behind that search's decision (specification, sections 3.5 and 3.6).
     - Bench run ``race_search``, which fails on release 1.3's RTL, and the
       sign-off fault ``writeback_beside_search``
   * - R5-4
     - The constraints derated only the macros' delays. Their setup and
       hold checks were timed at the library's 50 ps, not at the 55 ps that
       the specification takes, so every path into the 40 macros was signed
       off 5 ps more optimistically than stated.
     - serious
     - The constraints derate the macros' checks by 1.10 at both edges.
     - Sign-off timing of both outlines
