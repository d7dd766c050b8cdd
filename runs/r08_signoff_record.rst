.. ===========================================================================
.. r08_signoff_record.rst : full sign-off of the latest commit, recorded
.. ===========================================================================

=========================================
R08 Full sign-off of revision A, recorded
=========================================

1. Run
======

The sign-off command ran whole, with 4 jobs and ``--record``, on the layout
of R06 in the working checkout at commit c2e0d28, whose RTL, flow and
constraints are those of R06 and R07. The bench of this commit is the one
that catches 19 of 20 control mutants, the equivalence job is the one that
proves the final netlist, and the pending list is empty. The run took 76
minutes.

2. Result
=========

The command ended in ``SIGNOFF PASS``, with 28 checks passed and six that do
not apply to this block (frozen, antenna, rebuilt, levels, faults, and the
record, which this run writes)::

    SIGNOFF PASS marjoram_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its timing, IR drop, DRC and LVS figures equal R07's: setup +37.4 ps at SS,
hold +4.5 ps at FF, IR drop 1.237% on VDD and 1.235% on VSS, no DRC
violation in the 107 windows that the deck drew, and no short or open. The
mutant check caught 28 of 30 and 19 of 20, coverage was 99.7% of lines and
99.0% of branches, and the locked limits compared equal.

The record, ``runs/signoff.csv``, is written by the sign-off command and
holds the run's main figures, among them 77,080 synthesized cells as the
command counts them, 14,537 um2 of cells, a core of 48,741.5 um2, a die of
50,703.4 um2 and 145.1 mW of power. Later runs must stay within 2% of it,
or within 2% of the period for a slack.

The run was not made with ``--release``, which would also bar every open
item, and revision B, which the release needs, is not built.
