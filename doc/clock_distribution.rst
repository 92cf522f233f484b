.. ===========================================================================
.. clock_distribution.rst : clock tree as built, insertion, budget and power
.. ===========================================================================

=====================================
Histogrammer: clock distribution
=====================================

1. Clock tree
=============

1.1 Top
-------

``clk`` enters on the west edge on the spine's centre line and runs to the
die centre, where the trunk meets the seven root clock gates of the
specification, section 12.1. Before the tree is built, the top's clock step
puts an ``sg13g2_buf_8`` (``clock_input``) within 20 um of the port, which
takes the port net, and builds the trunk from it along the centre line with
four ``sg13g2_buf_16`` stages (``clock_trunk_1`` to ``clock_trunk_4``)
326 um apart, the last at the die centre. The step places the datapath gate
at the die centre and each partition gate 20 um from it towards its
partition's clock pin. A gate whose sinks lie more than 300 um from the
centre, taken as the sum of the x and y distances of their mean position,
is placed at that mean position instead, so that the trunk's last stage and
not the one-size gate drives that distance. These are the gates of
``clk_axi``, east of the centre, and of the calibration table, more than
600 um west. After legalization the step holds all seven root gates FIRM,
because the tree builder moves a PLACED gate to the middle of the net that
it drives. It adds an ``sg13g2_buf_8`` (``clock_free_root``) at the centre
for the ungated registers, so that the root net carries only the trunk, and
an ``sg13g2_buf_16`` beside each partition gate, because a one-size gate
cannot drive 300 um of wire and the partition pin. The tree builder then
clusters the leaves in groups of at most 8 within 100 um, spaces its
buffers 340 um apart and starts from an ``sg13g2_buf_16``. Its own latency
balance is turned off, because it took the root gates for sinks of zero
latency.

The trunk and each partition branch get the non-default rule
``clock_double`` (double width and double spacing on Metal4 and Metal5), and
every clock net is routed on Metal4 and Metal5 only. The query of the routed
top in section 7.1 shows where the built tree departs from this plan:

* The port net carries only the few um to ``clock_input``. Its load, which
  the SoC's clock driver sees, is given in *Histogrammer: integration
  notes*, section 12.4.
* The four partition branch nets run on Metal2 and Metal3, where the
  double-width rule does not apply. They are the same length within 5%.
* The ``clk_axi`` gate stands at (1,760, 1,004) um, beside its tree's first
  buffer. Its branch meets the balance of section 2.

Every gate's test enable comes from ``scan_en`` through the scan enable
buffer tree, so the whole tree runs in scan shift. The partition gates and
the datapath gate share the sequencer's enable, the ``clk_axi`` gate takes
the toggle register, and the table gate its own enable.

1.2 Partition
-------------

The partition's tree is built from its clock pin by the tree builder with
clusters of at most 8 sinks within 100 um and buffers 200 um apart. The pin
drives two subtrees, as given in section 7.2. The flops hang from
``clkbuf_regs_0_clk``. The eight SRAM clock pins hang from a chain of
``sg13g2_buf_16`` delay buffers that the builder inserted to balance them
with the flops, and each bank's four pins are driven by one ``sg13g2_buf_16``
at their middle in the bank channel. That local buffer was added because the
builder's single buffer near the readout band left the even bank's pins at
0.29 ns of transition against 0.13 ns for the odd bank's, and the SRAM hold
figures of the specification, section 9.4, grow with the clock transition.
One stage of the delay chain was taken out again to keep the SRAM pins at the
flops' mean arrival.

The builder hung two leaf buffers of the filter (``clkbuf_leaf_17_clk_regs``
and ``clkbuf_leaf_18_clk_regs``, 16 flops) on a level-5 buffer about 300 um
away, while a sibling of that buffer, with the same parent, stood 40 um from
them. Their flops were the latest of the partition by 0.09 ns, and the
partition's spread was 0.302 ns at the slow corner. A step ahead of the
partition ECO (``eco/hist_chan_leaves.tcl``, ``make chan-leaves``) moves
every leaf whose latest sink arrives more than 0.25 ns after the earliest
sink, in the flow's extraction at the slow corner, to a sibling of its driver
at less than half the distance, where the sibling has room under the fanout
limit of 8, and routes the changed nets again. On the final partition it
moved those two leaves, and removed one dummy load from the sibling's net to
make room.

1.3 SRAM clock pins
-------------------

The SRAMs capture their inputs on their own internal clock path, and every
read is registered at once, so their clock pins are balanced against the
flops of their own tree rather than made early or late. In the partition
they arrive shortly after the flops' mean, and in the top the tree repair
step gives an SRAM clock pin a delay cell where it arrives more than 0.15 ns
ahead of its branch's flops. The figures are given in section 7.5.

2. Insertion and skew
=====================

The clock figures are taken flat, from ``clk`` to every flop and SRAM clock
pin, with both levels' netlists and extracted parasitics from the hand-off
views, the sign-off Liberty of each corner and no derates. Nets that cross
the partition boundary are joined to the partition's port nets in the
parasitics, so that the partition branches carry their full wire. Sinks are
grouped by partition, by top branch and by SRAM in section 7.3, at the slow,
typical and fast corners.

At the slow corner (``make clock-distribution`` on the layouts of release
1.4) the insertion is 2.675 ns against the specification's 5.1 ns and the
skew over every sink of the core domain 0.326 ns against 0.7 ns. The largest
transition at a sink is 0.120 ns. The earliest sink is a register of the
datapath branch, ``u_fanout3/cfg_threshold[8]`` (2.349 ns), and the latest a
partition flop, ``u_chan0/u_bank_odd/read_word0[19]`` (2.675 ns), at the end
of the partition's own spread of 0.178 ns. ``make clock-report`` gives each
top branch's mean against the partitions' mean flop arrival, flat: every
branch lies ahead of it at both the slow and the fast corner (section 4.3).

3. Root gating
==============

Each partition branch passes its root gate and a branch buffer before the
balanced tree of the partition begins at its pin. Section 7.4 gives the
arrival at each gate's clock input, the gate's own delay and the arrival
behind each partition pin. At the slow corner a partition gate takes 0.167
to 0.169 ns, against 0.184 ns for the buffer that starts the ungated branch,
so the gating adds no delay ahead of the partitions over an ungated root.
Of the 0.708 to 0.722 ns from a gate's input to the first cells behind its
partition pin, the rest is the ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_4`` that the balance pass added to every partition branch, the
branch buffer and its 318 to 333 um of wire (section 7.1).

4. Partition latency budget
===========================

4.1 Budget file
---------------

One partition abstract serves all four placements, so the partition's
latency from its clock pin is written once, as a minimum and a maximum over
every flop and SRAM clock pin and a mean over the flops, at the slow and fast
corners, into ``constraints/hist_chan_budget.tcl``. The partition's clock
budget step (``make chan-budget``) writes it from the routed partition with
the flow's own extraction, without derates, and runs again after the
partition ECO.

The latency is taken with the clock pin driven by an ``sg13g2_buf_16``, the
branch buffer that the top puts in each partition branch, and counts from
that buffer's output. The partition's constraints drive every input with an
``sg13g2_buf_4``, which stands for an unknown neighbour. With the branch
buffer the clock takes 0.04 to 0.06 ns from the pin to the first tree cells
at the slow corner, and 0.05 to 0.08 ns from the top's branch buffer output
when timed flat (``make clock-distribution``). With the ``sg13g2_buf_4`` it
took 0.17 to 0.20 ns in the fourth pass. Until then the budget was taken
with the ``sg13g2_buf_4`` and counted from the pin, and it put the partition
flops about 0.13 ns later than flat timing found them.

4.2 Placements against the budget
---------------------------------

Section 7.6 compares the budget with the partition timed alone on the
sign-off extraction, with the same driver at its clock pin, and with each
of the four placements timed flat. The sign-off extraction reads the slow
corner with about 12% more capacitance than the flow's, so at the slow
corner the partition alone comes out 0.021 to 0.036 ns later than the
budget, and the placements, whose first cells see the slew of the top's
branch net, 0.054 to 0.074 ns later. At the fast corner all lie within
0.025 ns of it. The placements differ from each other by less than 0.01 ns,
because every partition pin is reached through a branch of the same length.

4.3 How the top builds to it
----------------------------

The top's tree step (``flow/hist_top/cts_repair.tcl``) takes the partition
flops at the mean arrival at the four branch buffers' outputs plus the
budget's mean flop latency, and gives each top branch delay cells behind its
root until its mean arrival meets that, within 0.05 ns, from placement
estimates. The balance pass (``make top-balance``) measures the same on the
routed top in the flow's extraction and resizes, removes or adds root
stages, and where a top branch cannot be made earlier it delays the four
partition branches alike. On the final top it met 0.10 ns after two rounds,
at most +0.074 ns off in the flow's extraction with sign-off's capacitance
factors.

Timed flat on the sign-off extraction (``make clock-report``), the top
branches lie 0.010 to 0.086 ns ahead of the partitions' mean flop arrival
(2.552 ns) at the slow corner, and 0.019 to 0.087 ns ahead of its 1.138 ns
at the fast corner. Until the fourth pass the budget was taken with the
partition's ``sg13g2_buf_4`` at the pin and the pass aimed at the middle of
the budget's minimum and maximum, and flat the top's flops arrived 0.22 to
0.34 ns after the partition flops (*Fourth pass*, section 2.1).

The top's constraints do not read the budget, because the partition's
Liberty views carry its clock latency in their arcs.

5. Clock power
==============

Section 7.7 gives the clock tree's share of standard-cell power in the
workload and idle runs. The tree is every buffer, delay cell, dummy load and
gate that the query of section 7.1 finds on the clock nets, and its power
includes the switching of the clock wire and of the sink clock pins, which
the timer books to the driving cell. The flops' own clock power is counted
with the flops. On the layouts of release 1.4 the tree draws 41.1% of the
block's standard-cell power in the workload run and 50.9% of it in idle,
where the trunk, the ungated branch and ``clk_axi`` keep running
(``make clock-distribution``, from the runs of ``make idle-power``). The
power runs are the sign-off command's, at the typical corner, which is the
corner that the specification names for power.

6. What was run
===============

``make clock-distribution`` queries both routed databases, runs the flat
sessions at the three corners and the partition alone at the slow and fast
corners (about one minute with three threads), and reads the power runs of
``make idle-power``, which it does not run. It fails when a view, a power run
or a session is missing, when a top sink lies outside the queried tree, or
when fewer than 18 SRAMs are clocked. Hold is not judged here: it is covered
by *Histogrammer: hold closure*. The typical corner is timed only for the
clock figures. Section 7 is generated and must be generated again for every
new layout.

7. Figures
==========

.. include:: figures/clock_distribution.inc
