.. ===========================================================================
.. release_1.0.rst : release bars of both levels and the clean rebuild
.. ===========================================================================

==========================
Release 1.0 of the block
==========================

1. Release
==========

Release 1.0 holds the layouts of the third pass (*Third pass*), built from
commit 822ff8e. Its hand-off views are built by ``make handoff`` into
``build/handoff``, with a manifest that lists every file with its size,
checksum and commit. The design is not signed off: the top's mutant bar is
open, and two of the project's own clock checks miss (section 3).

2. Release runs
===============

``signoff run --release`` was run at both levels on the final layouts, with
its own output folder. A release run accepts no pending row. The verdicts
are given in the following table.

=========  ==============  =======  =========================================
Level      Verdict         Passed   Failed
=========  ==============  =======  =========================================
hist_chan  SIGNOFF PASS    30       none
hist_top   SIGNOFF FAIL    30       ``mutants`` (25 of 30 caught, 26 needed)
=========  ==============  =======  =========================================

The top's only failing item is the mutant bar of the draw over all modules,
whose five survivors stand in ``signoff/pending`` with a ``tool:`` reason.
``make masking-checks`` stands in for them (*Top mutant survivors*). Both
runs noted that the kit's extra DRC rules were not run, because a release
of over 10,000 cells leaves them out, and that density was not checked.

3. Open items
=============

The open items at release are given in the following table, with the check
that shows each and what stands in.

===============================  ==========================================  =========================================
Item                             Figure                                      Stands in or next step
===============================  ==========================================  =========================================
``hist_top:mutants:all``         25 of 30 caught, 26 needed                  ``make masking-checks`` on all ten runs
``clock_report_partition_skew``  0.302 ns in each partition against 0.30 ns  flat skew 0.546 ns against 0.7 ns
``clock_balance_flat``           top flops 0.22 to 0.34 ns after the         balance to the partition's mean
                                 partition flops, flat                       latency and the flat extraction
===============================  ==========================================  =========================================

4. Rebuild from a clean clone
=============================

``make signoff CORES=6`` was run once on a clean clone of commit 822ff8e,
left alone, in 81 minutes 26 seconds. It rebuilt both levels from RTL to
GDS, ECOs and the balance pass included, ran both sign-offs and the
project's own checks, and regenerated the document figures. Its results
against the working build are given in the following table.

==========================================  ==========================================
Compared                                    Result
==========================================  ==========================================
Routed DEF of each level                    equal, byte for byte
GDS of each level                           equal by ``strmcmp``
Partition budget file                       equal
Sign-off figures, both levels               equal, but for the RTL simulation time
Partition verdict                           SIGNOFF PASS, 29 checks (``lock`` N/A)
Top verdict                                 SIGNOFF FAIL on ``record`` only, mutants
                                            open
Flat timing, clock, hold area, idle power   equal figures, the same partition spread
                                            miss
Scan shift, reset simulation                pass
Generated figures in ``doc/figures``        equal, byte for byte
==========================================  ==========================================

The top's ``record`` item failed in the clone because commit 822ff8e still
held the second pass's top figures in ``runs/signoff.csv`` (die and core
area and wire length), which were recorded afterwards from the working
build. The ``lock`` check has nothing to compare in a clone outside the
project's checkout, and reads N/A there. ``make signoff`` exits 2, because
``clock-report`` fails on the partition spread and the top's sign-off on
the record, and ``-k`` runs every other step.
