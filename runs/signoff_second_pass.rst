.. ===========================================================================
.. signoff_second_pass.rst : ECOs, clock branches and the rebuild from clean
.. ===========================================================================

==========================================================
Second pass: ECOs of both levels and the rebuild from clean
==========================================================

1. Starting point
=================

The first whole sign-off runs (``runs/signoff_first_pass.rst``) left these
misses: the partition caught 20 of 30 mutants and one SRAM output drove
65.13 fF against 64 fF; the top missed setup by 0.099 ns from
``m_axis_tready``, had four slew and load misses at its SRAM read nets and
369 DRC markers at the spine SRAM edges, and could not count the partition
as passed. Flat hold was -0.035 ns on ``tdc_stamp`` port paths, and the
clock spread inside the partition was 0.316 ns against its 0.30 ns share.
The RTL stayed as frozen at commit d218f08 throughout.

2. Changes
==========

2.1 Partition bench runs
------------------------

The partition's design file named only the ``workload`` and ``idle`` runs,
so its mutant draw never saw the collision, sweep, edge, remap,
back-pressure, reset and calibration runs. With all ten runs named, the
same draw catches 26 of 30 (86.7%, bar 85%) and 16 of 20 control mutants.
The four survivors are an arbiter order bit, the bank's pending term in
``blocked``, ``update_valid`` stuck in the drop term and one clear-write
select bit.

2.2 Buffers at long SRAM outputs
--------------------------------

On the routed partition the flow's extraction read the net of
``u_bank_even/u_mem1/u_macro/B_DOUT[5]`` at 51.5 fF, where sign-off read
65.13 fF. The ECO now puts an ``sg13g2_buf_4`` at the pin of every SRAM
output net over 45 fF in the flow's extraction (``eco/sram_outputs.tcl``):
23 nets in the final partition and 6 in the final top. The final
partition's worst SRAM output read 46.9 fF at sign-off.

The partition's ECO was split into stages that both levels share
(``eco/eco_open.tcl``, ``eco_timing.tcl``, ``eco_close.tcl``,
``eco_extract.tcl``, ``eco_route.tcl``), and the top got an ECO of its own
(``eco/hist_top_eco.tcl``, ``make top-eco``, part of ``make top-backend``).

2.3 Top ECO
-----------

The top's ECO sizes for setup with the partition's margin (0.45 ns in the
flow's extraction), repairs hold to 0.05 ns, and adds two kinds of delay
cells that the top alone does not ask for but flat timing does:

* Register inputs behind input ports keep 0.10 ns more hold. Flat timing
  counts an input's budget from the mean arrival of every register, the
  partitions' included, which at the fast corner lies 0.20 ns ahead of the
  TDC lane registers.
* Each reset synchronizer's first stage gets a delay cell at its D pin.
  Shift mode times the reset ports into those stages as data, and flat
  timing read -0.027 ns there after the first top ECO, which did not yet
  have this step.

In the first ECO'd top, sizing took the ``m_axis_tready`` path from -0.099
to +0.177 ns at sign-off, and every slew and load limit was met.

2.4 Spine SRAM halos
--------------------

The top's row cuts now keep 5 um on the non-pin sides of both spine SRAMs,
and 10 um on the pin side as before (``flow/hist_top/rows.tcl``). The 369
well, buried-layer and Metal1 markers at their edges are gone.

2.5 Partition clock branches
----------------------------

The tree builder put five buffers of the level above the leaves beside the
inner even SRAM, at x = 564 um, up to 374 um from the leaves they drive in
the even bank channel. The extracted path to the latest flops showed the
cause:

.. code-block:: text

        7    0.350    0.091    0.117    9.711 ^ clkbuf_5_8__f_clk_regs/X (sg13g2_buf_16)
                      0.406    0.186    9.897 ^ clkbuf_leaf_28_clk_regs/A (sg13g2_buf_16)
        8    0.040    0.055    0.229   10.126 ^ clkbuf_leaf_28_clk_regs/X (sg13g2_buf_16)

The branch net carried 350 fF of fan-out wire, and its far leaf saw a
0.41 ns transition. After the tree is built, ``cts_repair.tcl`` now moves a
buffer that drives only leaf buffers onto their centroid when that lies
over 60 um away (nine buffers), so one wire runs to it and short ones fan
out. The partition was rebuilt from the tree on.

3. Runs and verdicts
====================

The stages were run one by one in the working build, each from the database
that the stage before it saved, and both levels' sign-off with
``--record``. The runs that decided something are listed in the following
table; ``runs/runs.csv`` holds them with the others.

=================================  ==========  ==================================================
Run                                Verdict     Failed items
=================================  ==========  ==================================================
Partition, SRAM output buffers     PASS        none (28 checks)
Top, halo and first top ECO        FAIL        only pending rows that had become stale, and
                                               ``record``; every measured item passed
Top, reset synchronizer delays     FAIL        LVS open, routing open, parasitics and Metal4
                                               area, all on ``clknet_0_clk`` (section 3.1)
Partition, branch buffers moved    PASS        none (28 checks)
Top, split nets routed again       OPEN        mutant bar only (29 checks pass)
=================================  ==========  ==================================================

3.1 Root clock net in two pieces
--------------------------------

The third top run failed on one net that no ECO cell touches:

.. code-block:: text

   FAIL  routing      4 of 6 items passed
           fail opens: 1 of 14846 signal nets open: clknet_0_clk (clkbuf_1_1__f_clk/A on Metal1 at 1198.370 1086.545 um does not reach clkbuf_0_clk/X)
   FAIL  lvs          11 of 12 items passed
           fail opens: 1 opens: clknet_0_clk is in 2 pieces, the smallest with clkbuf_1_1__f_clk/A (1193.52, 1086.75)

Before the ECO the net ran on Metal4 and Metal5 with its double-width rule.
The ECO's detailed router rerouted it on Metal3 and left the via stack at
``clkbuf_1_1__f_clk/A`` without the Metal4 segment that joins it, and
reported no violation. Destroying the net's wire and routing it again alone
restored it on Metal4 and Metal5. ``eco/split_nets.py`` now compares the
ECO's routing with the routing before it, and ``eco/eco_route.tcl`` routes
every net that falls into more pieces again, up to three rounds, or stops.
In the final top it found this one net in the first round and none in the
second. Pin shapes are read as the boxes of the instance pins, and Metal1
shapes in one box count as joined: without them, the third clean rebuild
(section 3.2) stopped on two partition nets whose pieces meet inside flop
pins.

3.2 Rebuild from a clean checkout
---------------------------------

``make signoff CORES=6`` was run on a clean clone of the repository, with an
empty build folder. The first such run, on the commit before the branch
buffer move, ended with the partition at SIGNOFF PASS and the top failing
only on its stale pending rows and figure record; flat timing, the clock
report (apart from the partition spread of 0.319 ns), hold-buffer area,
idle power, reset simulation and scan shift all ran. The partition it
built matched the working build's, figure for figure and down to the clock
budget file.

The second run started on the commit of the branch buffer move. The split
net step, its test cases, the pending list and the top's figure record were
committed while it ran, and were pulled into the clone before the stages
that read them. It took 90 minutes beside other runs and ended with exit
status 0: the partition at SIGNOFF PASS, the top at SIGNOFF OPEN on its
mutant bar alone, every figure of both sign-off reports equal to the
working build's, and flat timing, the clock report, hold-buffer area, idle
power, the reset simulation and scan shift passing with the same figures.

The third run started on a clean clone of the commit that records this
pass, and was left alone. Its partition ECO stopped after the fourth round
of the split net step, on ``clknet_leaf_59_clk_regs`` and
``drain_bins_odd[22]``, whose pieces meet inside flop pins. With the pin
boxes added, the finder lists neither; the clone was brought to that commit
and the rebuild resumed at the partition ECO (``make chan-eco chan-views``,
then ``make top-place top-backend``). The split net step listed no net in
the partition and ``clknet_0_clk`` in the top's first round, as in the
working build. The routed DEFs of both levels, the partition's views and
its clock budget file came out byte for byte equal to the working build's;
the GDS files differ only inside their library and structure header records,
which hold dates. Both levels' sign-off was then run in the clone
(``make -k chan-signoff top-signoff``): the partition at SIGNOFF PASS, the
top at SIGNOFF OPEN on its mutant bar alone, with the same figures. The
project's own checks were not run again in this clone; their inputs are
the same layouts.

4. Results
==========

The figures of the final runs of both levels and of the project's own
checks on them are given in the following table.

=====================================  ===============  ===============
Figure                                 Partition        Top
=====================================  ===============  ===============
Verdict                                PASS             OPEN (mutants)
Setup slack, slow (ns)                 +0.333           +0.234
Hold slack, fast (ns)                  +0.051           +0.087
Static IR drop (% of supply)           0.11             0.06
Power on the workload (mW)             40.7             186.0
DRC markers                            0                0
LVS                                    pass             pass
Worst SRAM output load (fF)            46.9             none over 64
Clock spread, slow (ns)                0.263            0.520 flat
Hold buffers (% of cell area)          1.07             3.00
Mutants caught (all draw)              26 of 30         25 of 30
=====================================  ===============  ===============

Flat timing across both levels (``make flat-timing``) gave +0.338 ns of
setup at the slow corner and +0.049 ns of hold at the fast corner, in both
modes. The flat clock report (``make clock-report``) gave 2.550 ns of
insertion and 0.520 ns of skew at the slow corner, 0.263 ns inside each
partition. Idle standard-cell power (``make idle-power``) was 7.74% of full
load (7.53 of 97.19 mW), and all ten scan chains shifted at 25 MHz
(``make scan-shift-top``).

5. Open items
=============

* The top's mutant draw catches 25 of 30 against 26. The survivors are a
  bank SRAM's write clock inverted (forwarding replaces the only read it
  could change), the calibration table's clock gate held open twice (power
  only), the bank's busy term without its drain part (the readout
  arbiter's busy covers the same cycles) and a peak strength register
  without reset (loaded whenever its valid is set). None changes what the
  ports show, and the bench may not look inside the design. A run with
  ``patience = 4`` left the same five survivors undecided.
* The top's own flops are clocked about 0.3 ns after the partitions' flops
  at the slow corner (means of 2.44 and 2.10 to 2.15 ns), where the
  specification, section 12.2, builds them to the same arrival. The top
  balances its branches to the partition budget from placement estimates:
  there the partition pins arrived at 0.94 to 0.97 ns and the datapath
  flops at 2.25 ns, against 2.29 ns for the partition flops. Extracted, the
  pins arrive about 0.18 ns earlier and the top's branches, with their
  delay cells, about 0.2 ns later. The flat skew of 0.520 ns is within
  0.7 ns and flat timing passes, so the balance was left as it is; a
  balance from extracted arrivals would need another pass of the top.
* The top's closest electrical margin is the load of
  ``u_cal_table/place4776/X``, 292.5 fF against 300 fF at the slow corner.
* The locked limits plan 32,000 partition cells and 28,000 top cells, twice
  the requirements' 16,000 and 14,000 (``limits_cells`` in
  ``signoff/pending``).
