.. ===========================================================================
.. signoff_fourth_pass.rst : budget as the top drives it, late leaves, balance
.. ===========================================================================

==============================================================
Fourth pass: partition budget, late leaves, flat clock balance
==============================================================

1. Starting point
=================

After the third pass (``runs/signoff_third_pass.rst``) the partition signed
off and the top ended SIGNOFF OPEN on its mutant bar alone, but two of the
project's own clock figures stood open. Flat and extracted, the top's own
flops arrived 0.22 to 0.34 ns after the partition flops, where the balance
pass had read 0.065 ns at most, and each partition's flops and SRAMs spread
0.302 ns at the slow corner against the 0.30 ns share of section 12.2 of the
specification. The RTL stayed as frozen at commit d218f08. Both levels were
built again from commit aab1b48, the partition from its routed database of
the third pass through the new leaf step, its ECO and its views, the top
from synthesis.

2. Causes
=========

2.1 Partition budget
--------------------

The third pass's record put the difference down to the flow's extraction
placing the partition clock pins later than the flat extraction. Timing the
third pass's top once more in ``sta`` at the slow corner, without derates,
showed the opposite. The arrival at the partition branch buffers' inputs
was 1.07 to 1.11 ns in the flow's extraction against 1.11 to 1.16 ns on the
sign-off extraction, and at their outputs 1.20 to 1.25 ns against 1.24 to
1.29 ns: the flow's extraction reads the common trunk about 0.05 ns early,
and the top's flops about 0.07 ns early, so the two errors nearly cancel.

The difference lay in the budget. The partition's constraints drive every
input, the clock pin too, with ``sg13g2_buf_4``, the driver that the
specification gives an unknown neighbour, and the budget step timed the
partition with those constraints. Timed alone on its sign-off extraction,
the partition's clock reached its first tree cells (``delaybuf_0_clk`` and
``clkbuf_regs_0_clk``) 0.17 and 0.20 ns after the pin with that driver, and
0.04 and 0.07 ns after it with an ``sg13g2_buf_16``, the branch buffer that
the top puts in front of each partition. Timed flat, the first cells came
0.06 to 0.08 ns after the branch buffer's output. A budget taken with the
weak driver therefore put the partition flops about 0.13 ns later than flat
timing found them, and the balance pass, which added that budget to the
partition pin's arrival, built the top's branches to a target that late.
The pass also aimed at the middle of the budget's minimum and maximum
(1.29 ns), where the partition's flops average 1.26 ns.

2.2 Partition spread
--------------------

Of the 1,563 clock sinks of the partition timed alone, the latest 48 hung
on the six leaves of ``clkbuf_5_12_0_clk_regs``. Two of those leaves
(``clkbuf_leaf_17_clk_regs`` and ``clkbuf_leaf_18_clk_regs``, 16 flops of
the filter) stood 297 and 304 um from it, and 38 and 45 um from
``clkbuf_5_13_0_clk_regs``, a sibling with the same parent. Their flops
were the latest of the partition (1.489 to 1.491 ns from the pin, against
1.40 ns for the next leaves and 1.189 ns for the earliest sink), and the
long wire also slowed the other four leaves of the same driver. Paths into
those 16 flops had 1.35 ns of setup slack at the slow corner, and hold
paths out of them 0.16 ns at the fast corner.

3. Changes
==========

* The budget step (``flow/hist_chan/clock_budget.tcl``) times the clock pin
  driven by ``sg13g2_buf_16`` and writes the flops' mean latency beside the
  minimum and maximum. The top's tree step, balance pass and clock report
  take the partition flops at the branch buffers' mean output arrival plus
  that mean (``partition_flop_arrival`` in
  ``flow/hist_top/clock_arrival.tcl``). A budget without a mean stops them.
* A step ahead of the partition ECO (``eco/hist_chan_leaves.tcl``, ``make
  chan-leaves``) moves each leaf whose latest sink arrives more than
  0.25 ns after the earliest sink, in the flow's extraction at the slow
  corner, to a sibling of its driver at less than half the distance with
  room under the fanout limit of 8, and routes the changed nets again. On
  the partition it moved the two leaves above to ``clkbuf_5_13_0_clk_regs``
  and removed that net's dummy load ``clkload6`` to make room. The ECO then
  starts from its result.
* ``make clock-report`` judges the balance flat: the mean arrival of each
  top branch (registers behind each root gate, the ungated registers and
  each spine SRAM) must lie within 0.10 ns of the partitions' mean flop
  arrival at the slow corner, and on the same side or within 0.10 ns at the
  fast corner. ``flat_timing.tcl`` writes each top sink's root gate for it.
  On the third pass's layouts the check failed on every branch, from
  +0.233 ns (calibration table) to +0.314 ns (point FIFO) at the slow
  corner. ``make reports-cases`` gained a case that tightens the limit;
  on the final layouts all 16 cases failed as expected, this one on the
  AXI branch at -0.010 ns against a limit of 0.001 ns.
* The partition timed alone for *Histogrammer: clock distribution*
  section 7.6 has the same ``sg13g2_buf_16`` at its clock pin as the budget.
* ``scripts/worst_paths.py`` writes the worst paths record
  (``runs/worst_paths_fourth_pass.rst``).

4. Runs
=======

4.1 Partition
-------------

The budget from the partition after its ECO reads 0.974 to 1.145 ns at the
slow corner with a flop mean of 1.040 ns, and 0.443 to 0.564 ns at the fast
corner with a mean of 0.484 ns (the third pass's budget: 1.154 to 1.429 ns
and 0.505 to 0.690 ns, taken with the weak driver). Its spread in the flow's
extraction fell from 0.275 to 0.171 ns. The partition ECO started from
-0.041 ns of setup and -0.028 ns of hold in the flow's extraction after the
leaf step, and ended at +0.469 and +0.062 ns.

4.2 Top
-------

The tree step aimed at 1.964 ns from placement estimates. The balance pass
started 0.145 ns off on the point FIFO and 0.107 ns off on the datapath,
delayed the four partition branches twice (``sg13g2_dlygate4sd1_1``, then
an ``sg13g2_buf_4``), added stages at the AXI, datapath and ungated roots,
and met 0.10 ns in the flow's extraction after two rounds (at most
+0.057 ns, on the calibration table's SRAM). The ECO repaired 0.111 ns of hold and
eight slew and one load violation to +0.055 ns and none.

4.3 Figures
-----------

The figures of the third and fourth passes are given in the following
table. Sign-off figures come from ``make chan-signoff`` and ``make
top-signoff`` (recorded in ``runs/signoff.csv``), the others from the
project's own checks on the final layouts, read from the hand-off views.

=======================================  ==================  ==================
Figure                                   Third pass          Fourth pass
=======================================  ==================  ==================
Partition verdict                        PASS, 30 checks     PASS, 30 checks
Partition setup / hold                   +0.011 / +0.072 ns  +0.012 / +0.074 ns
Partition IR drop                        0.13%               0.13%
Top verdict                              OPEN (mutants)      OPEN (mutants)
Top die area                             5,546,649 um2       5,546,649 um2
Top setup / hold                         +0.331 / +0.079 ns  +0.310 / +0.063 ns
Top IR drop                              0.09%               0.09%
Top cell area                            270,946 um2         271,200 um2
Flat setup / hold                        +0.018 / +0.037 ns  +0.019 / +0.064 ns
Flat insertion / skew, slow              2.826 / 0.546 ns    2.515 / 0.352 ns
Partition spread, flat, slow             0.302 ns            0.183 ns
Top branches against partition flops     +0.233 to +0.314    -0.039 to +0.004
flat, slow                               ns                  ns
Partition insertion / skew from its pin  1.491 / 0.302 ns    1.372 / 0.183 ns
Hold buffers, partition / top            2.06% / 2.87%       2.06% / 3.01%
Idle power share                         7.94%               7.96%
Ports over 100 um from their register    74 of 287           75 of 287
Scan shift, ten chains                   pass                pass
Reset four-state simulation              pass                pass
=======================================  ==================  ==================

Flat, every top branch now lies within 0.039 ns of the partitions' mean
flop arrival (2.380 ns) at the slow corner: datapath -0.039, calibration
table branch -0.017, AXI -0.010, calibration table SRAM -0.004, ungated
+0.002 and point FIFO +0.004 ns. At the fast corner the branches lie 0.005
to 0.050 ns ahead of the partitions' 1.061 ns. The flat offsets came out
0.03 to 0.06 ns below the pass's own in the flow's extraction. The skew of
0.352 ns is now set by the ``clk_axi`` branch: the AXI4-Lite read data
registers at the ports arrive at 2.51 ns and one register,
``u_regs/fire_offset[51]``, at 2.163 ns, 0.08 ns ahead of every other sink
of the branch. It was left as it is, within the 0.7 ns of the
specification.

The flat setup slack is again set by the partition's even bank write data
path into ``u_bank_even/u_mem0`` (``runs/worst_paths_fourth_pass.rst``).

5. Mutants
==========

The top's mutant check was run again on its own (``--only mutants``) with
sign-off 1.6d at the start of this pass, and in both whole runs: the same
five survivors (12, 18, 19, 21 and 28), 25 of 30 caught. Its item stays in
``signoff/pending`` with its ``tool:`` reason, and ``make masking-checks``
stands in (*Top mutant survivors*).

6. Stricter antenna deck
========================

The stricter copy of the kit's antenna deck that the sign-off command's
notes give (``signoff help closing``: the kit's deck counts a driver that
only a higher metal joins, and the copy does not) was run by hand with KLayout on the top's merged GDS,
the four partitions included, in about six minutes. It marked four gate
areas at two places near the east edge of the spine, with cumulative
ratios of 197.8 and 200.2 against the rule's 200, each marked on Metal4 or
Metal5 and above (14 markers). Those notes allow ratios up to 220 to stand,
and sign-off's own antenna check passes. The run is not part of any make
target.

7. Not checked
==============

Sign-off's DRC did not check density. The leaf step's rule
was judged on this partition only, where it moved two leaves. On the third
pass's partition 19 other leaves stood over 150 um from their driver with a
sibling at less than half that distance; they were not late, and the step
leaves them where the tree builder hung them.

8. Rebuild from a clean clone
=============================

``make signoff CORES=6`` on a clean clone of commit 6234364, with an empty
home folder and its build folder empty, was left alone and ended with exit
code 0 after 79 minutes. The partition's leaf step moved the same two
leaves, and the top's balance pass made the same edits in two rounds. The
routed DEFs of both levels are equal byte for byte to the working build's,
the GDS of both levels are equal by ``strmcmp``, and the partition's views
and budget file are equal byte for byte. Every sign-off figure of both
levels is equal except the RTL simulation time, and the 41 figures that the
project's own checks print in both builds are equal. The generated figure
includes differ only in the commit that they name (6234364 in the clone,
aab1b48 here, whose layout inputs are the same). In the clone the
partition ends SIGNOFF PASS and the top SIGNOFF OPEN on its mutant bar
alone, with ``record`` passing on both; ``lock`` is not applicable there,
because the clone has no specification lock beside it. The runs of ``make
signoff`` in the clone were the two sign-off runs, the hand-off, the reset
and scan shift simulations, flat timing, the clock report, hold area, idle
power and the figures; ``make clock-report-partition`` and ``make
top-check`` are not among them (the floorplan check runs inside ``make
top-place``).
