.. ===========================================================================
.. hist_top_clock_balance.rst : top clock branches balanced on the routed top
.. ===========================================================================

=====================================================
Top clock balance on the routed top
=====================================================

1. Cause and fix
================

The clock tree step balances the top's own branches against the partition
budget from placement estimates. Once the top is routed and extracted, the
partition clock pins arrive earlier and the top's branches later, so the
top's flops ended 0.07 to 0.17 ns after the partitions' mean flop arrival
(partition pin arrival plus the budget's mean latency, 2.278 ns) at the slow
corner.

``eco/hist_top_balance.tcl`` is now an ECO pass of its own (``make
top-balance``), which ``make top-eco`` runs ahead of the hold ECO and
``make top-backend`` runs after ``top-final``. Each round extracts the
routed database with the flow's extraction, reads the partition budget,
finds the branches by query (the root gate outputs, the ungated roots and
each spine SRAM's clock pins) and measures them. A late branch has the
stages at its root resized one step at a time or, when sizing cannot reach,
loses a stage. An early one gets a stage. The touched nets are legalized,
rerouted through ``eco/eco_route.tcl`` with its split net check, and the next
round measures again. The pass stops with an error after three edits or
when no stage is left to change.

On this database one round of edits was enough:

.. code-block:: text

   Balance: axi        clock_axi_delay5847 to sg13g2_dlygate4sd1_1, offset -0.006 ns
   Balance: datapath   clock_datapath_delay5850 to sg13g2_dlygate4sd1_1, offset +0.007 ns
   Balance: free1      clock_free1_delay5855 to sg13g2_buf_2, offset -0.004 ns
   Balance: table loses clock_table_delay5853
   Balance: u_cal_table stays -0.018 ns off, as a stage would take it to +0.076 ns
   Balance: every branch within 0.10 ns of the partition flops after 1 ECO rounds

Branches are sized towards 0.03 ns after the partition flops. Delay cells
lose more of their delay at the fast corner than the partition's buffers,
and the branches then lie 0.04 to 0.07 ns ahead of the partition flops at
the fast corner, within the 0.10 ns that the order check allows.

2. AXI branch spread
====================

The clock report gave ``clk_axi`` a spread of 0.417 ns at the slow corner,
with a minimum 0.39 ns under its mean, and a fast mean of 1.395 ns. Both
were made by the report, not by the tree. With both corners in one session,
a generated clock starts at its source pin (the gate's ``GCLK``) with the
slow corner's latest arrival at both corners and the fast corner's earliest
at both:

.. code-block:: text

   u_clock_reset/u_axi_gate/u_cell/GCLK max slow clk_axi (clock prop) 0.671
   u_clock_reset/u_axi_gate/u_cell/GCLK max fast clk_axi (clock prop) 0.671
   u_clock_reset/u_axi_gate/u_cell/GCLK min slow clk_axi (clock prop) 0.300
   u_clock_reset/u_axi_gate/u_cell/GCLK min fast clk_axi (clock prop) 0.300

Every AXI register therefore read 0.37 ns early as the slow minimum and
0.37 ns late at the fast corner. ``clock_arrival`` in
``flow/hist_top/clock_arrival.tcl`` now moves such an arrival by the
difference at the source pin, so the report and the balance step read the
AXI branch as sign-off, one corner at a time, does. The true spread is
0.046 ns at the slow corner and 0.032 ns at the fast one, so the tree needed
no change.

3. Root clock net in the ECO route
==================================

The split net check had caught ``clknet_0_clk``, which no ECO cell touches,
in two pieces. The unchanged ECO was run again on this copy, and the check
listed the same net in its first round. Global routing did not take the net
up: after ``global_route -end_incremental`` the only nets without wires were
the 74 that ``eco_close.tcl`` destroys and four that the incremental router
marked dirty, none of them a clock net. The detailed router did. Comparing
each net's routing before and after the ECO, 70 nets with earlier routing
changed, among them all 12 nets with the double-width rule (the trunk,
``clknet_0_clk``, the root gate inputs and the partition branches) and one
leaf net. The router's source reads a net's existing wires at the layer's
default width and skips the rule, so the wider trunk wires no longer match
their rule, and its repair iterations rip up any net that is not fixed near
a violation (218 after the first iteration). The 12 rule nets were all
rewritten, and ``clknet_0_clk`` was rerouted on Metal3 and left with its via
stack at ``clkbuf_1_1__f_clk/A`` unjoined, without a violation reported.

The router takes a net whose wire is encoded FIXED as fixed and never rips
it up. ``eco/clock_wires.tcl`` encodes the wire of every clock net with a
non-default rule as FIXED before the ECO routes and as ROUTED again before
the database is written. Encoding to FIXED and back gave a DEF equal byte
for byte to the original. The first version held every clock net that
kept its wire, and sign-off's routing check then failed on a short that the
router had not reported:

.. code-block:: text

   fail shorts: 1 shorts: clknet_leaf_7_clk_datapath to net632 on Metal2 at 886.080 1045.380 um

``net632`` had its Via1 under the fixed leaf net's Via2 at the pin of a
hold ECO cell, and the router spent 20 iterations on one violation before
it counted none. Ordinary clock nets are therefore left movable, as the
router reads them correctly. With the 12 rule nets held, the hold ECO's
routing changed 45 signal nets and ``clknet_leaf_7_clk_datapath``, as
before, and no rule net. The router counted 219 violations after its first
iteration and none after its fourth, and the split net check, which stays
in place and now also reads FIXED wiring, listed no net in the balance
routing or in the hold ECO.

4. Results
==========

The branches were measured by ``make top-clock-report
TOP_CLOCK_STAGE=6_final``, without derates, before the balance on the top of
the unchanged ECO and after it on the top of the balance and hold ECO. The
offset is the branch mean less the partitions' mean flop arrival (slow
2.276 and 2.278 ns, fast 1.054 and 1.055 ns). The first table gives the slow
corner.

==============  ====================  ====================  ==========  ==========
Branch          Before min/mean/max   After min/mean/max    Before off  After off
==============  ====================  ====================  ==========  ==========
AXI             2.329 2.351 2.374     2.247 2.269 2.293     +0.074      -0.009
Datapath        2.327 2.363 2.408     2.249 2.284 2.330     +0.087      +0.007
Ungated         2.292 2.448 2.485     2.116 2.273 2.309     +0.172      -0.005
Table           2.357 2.365 2.374     2.258 2.265 2.274     +0.088      -0.013
Point FIFO      2.382 2.382 2.382     2.304 2.304 2.304     +0.106      +0.026
Table SRAM      2.371 2.371 2.371     2.272 2.272 2.272     +0.094      -0.006
==============  ====================  ====================  ==========  ==========

The same at the fast corner is given in the following table.

==============  ====================  ====================  ==========  ==========
Branch          Before min/mean/max   After min/mean/max    Before off  After off
==============  ====================  ====================  ==========  ==========
AXI             1.009 1.024 1.041     0.970 0.986 1.002     -0.030      -0.070
Datapath        1.025 1.052 1.092     0.987 1.015 1.054     -0.002      -0.040
Ungated         1.004 1.089 1.116     0.928 1.013 1.040     +0.034      -0.042
Table           1.027 1.033 1.039     0.986 0.993 0.999     -0.021      -0.063
Point FIFO      1.061 1.061 1.061     1.024 1.024 1.024     +0.007      -0.031
Table SRAM      1.040 1.040 1.040     0.999 0.999 0.999     -0.015      -0.056
==============  ====================  ====================  ==========  ==========

The before figures use the corrected AXI arrivals; the report as it stood
read the AXI branch at 1.958, 2.351 and 2.374 ns at the slow corner and at
1.009, 1.395 and 1.412 ns at the fast one. The insertion delay went from
2.485 to 2.421 ns and the estimated skew over every sink from 0.347 to
0.305 ns at the slow corner (0.527 ns as the report stood).

Hold cells were counted by ``scripts/hold_buffer_area.py`` on ``6_final.odb``
after the whole ``make top-eco``, once unchanged and once with the balance,
as in the following table.

=============================  ==============  ==============
Figure                         Without         With balance
=============================  ==============  ==============
Hold cells (hold, eco_hold)    493             487
Hold cell area                 8,050.5 um2     7,952.5 um2
Share of cell area             3.00%           2.96%
Added by the hold ECO          6, 18 and 2     1, 17 and 2
Setup WNS, slow, ECO's STA     0.454 ns        0.464 ns
Hold WNS, slow and fast        0.053, 0.074    0.127, 0.066
Cell area                      268,413 um2     268,301 um2
=============================  ==============  ==============

The cells added by the hold ECO are its repair buffers, the delay cells at
input port loads and the reset synchronizer delay cells. The two reset
synchronizer cells (``eco_reset_hold``, 32.7 um2) are not matched by the hold
area script's name pattern and are outside its count in both columns.

Sign-off's timing groups (``signoff run signoff/hist_top.toml --only
timing``, the top with the partition's Liberty views) passed on both
databases, with the figures in the following table. The balanced figures
were taken with every clock net held in the ECO routing; the final
database, with only the rule nets held, gave the same setup and hold slack
in the functional mode at both corners.

=========================================  ==============  ==============
Figure                                     Without         With balance
=========================================  ==============  ==============
Setup slack, worst mode and corner         0.234 ns        0.272 ns
Hold slack, slow and fast                  0.285, 0.087    0.264, 0.069
Mean ``clk`` register arrival, slow        2.444 ns        2.333 ns
Mean ``clk_axi`` register arrival, slow    2.400 ns        2.318 ns
Mean ``clk`` register arrival, fast        1.061 ns        1.010 ns
Clock skew, port skew                      0.183, 0.111    0.191, 0.141
=========================================  ==============  ==============

5. Run times
============

With four threads, the balance pass took 2 min 13 s (two extractions of
about 5 s, measuring sessions of 16 and 9 s, and one routing of 1 min
37 s). The whole ``make top-eco`` took 6 min 51 s and 7 min 8 s in two runs with
the balance, which gave the same figures, and 5 min 18 s without it.

6. Not run
==========

On the final database, sign-off's timing, routing and antenna groups
passed, and LVS passed 12 of its 13 items. The 13th stopped because this
build holds no sign-off of the partition to show that its macro is clean,
which a run of both levels supplies. DRC had not finished when this record
was written. The flat timing and clock scripts were not run, because this build holds the partition's views and
GDS but not its routed database. The partition ECO, which now also holds
its clock nets fixed through ``eco/eco_route.tcl``, was not run again. The
balance targets the budget's mean latency, the middle of its
minimum and maximum; the flat clock report had put the partition flops at
2.10 to 2.15 ns, ahead of that middle, so the flat offset of the top
branches will stay larger than the 0.10 ns measured here until the budget
carries the partition's mean. The error stop was seen once with no edit
round allowed (``TOP_BALANCE_ROUNDS=0``), on the same database.

7. On the top rebuilt on the partition outline
==============================================

The records above are from the top of the second pass. On the top rebuilt
on the partition outline, the datapath branch and the point FIFO's clock
pins came out late with no root stage to lose, so the pass gained a step
that delays the four partition branches alike, and it met 0.10 ns after two
rounds in the flow's extraction (*Third pass*, section 2.4). The partition
ECO was run again with the fixed clock wires, and both levels were signed
off. Flat and extracted, the top's flops still arrive 0.22 to 0.34 ns after
the partition flops, as this record expected, and the item stands open.

8. Fourth pass
==============

The flat miss of section 7 came from the partition budget, which was taken
with the partition's ``sg13g2_buf_4`` at its clock pin and put the
partition flops about 0.13 ns late, and from aiming at the budget's middle.
With the budget taken as the top's branch buffer drives the pin, a mean
flop latency, and the target counted from the branch buffers' outputs, the
pass met 0.10 ns after two rounds in the flow's extraction, and flat on the
sign-off extraction every branch lies within 0.039 ns of the partition
flops at the slow corner (*Fourth pass*, sections 2.1 and 4.3).
