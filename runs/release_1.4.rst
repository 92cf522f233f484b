.. ===========================================================================
.. release_1.4.rst : mended top, new layouts of both levels and the grade
.. ===========================================================================

==========================
Release 1.4 of the block
==========================

1. Release
==========

Release 1.4 mends five functional faults of the top (``runs/top_faults.rst``)
and lays out both levels anew from the RTL. ECO 1's RTL and testbench
changes (``STATUS`` bit 6) are part of the sources, so ``make`` builds the
release directly from ``rtl/``. Releases 1.1 and 1.2 are built by commit
fa7852f, where ECO 1's scripts and patches (``eco/eco1``, ``flow/eco1.mk``,
``signoff/hist_top_eco1.toml``) run; they stay in the tree for that record,
outside the build and CI.

Besides the RTL, the release changes the following.

==============================================  ===============================================
Change                                          Reason
==============================================  ===============================================
partition outputs get 4.8 ns outside            the top's side of the record and status paths
(``constraints/hist_chan.sdc``), handed         took 4.45 to 4.55 ns in release 1.2, which the
off in ``constraints/hist_chan_budget.tcl``     old 3.5 ns budget did not protect
scan chain guard by the reset ports             the guard's name pattern matched no flop
(``flow/common/scan_stitch.tcl``)               (``runs/top_faults.rst``, section 3)
top ports from release 1.2's shapes             the block stays a drop-in for release 1.2
(``constraints/hist_top_pins.tcl``)
AXI and table gates among their sinks,          planned for the next rebuild in release 1.3
root gates FIRM (``clock_setup.tcl``)           (the ``clk_axi`` gate stood 446 um from the centre)
SRAM-input nets kept by the slow-driver         section 2.1
step, nets over 2.0 ns always sized,
hold repaired to 0.10 ns, second ECO round
late SRAM lifted ahead of its leaf buffer       section 2.2
(``eco/hist_top_balance.tcl``)
slow-driver step and sign-off's RC              section 2.3
factors in the top's ECO
one-size gates buffered in the grade top's      section 2.3
ECO (``ECO_WEAK_TRANSITION``)
SRAM input step in the top's ECO                the clean clone's release top failed
(``eco/hist_top_eco.tcl``)                      ``electrical`` without it (section 6)
stricter antenna check with its bad inputs      section 5
(``make antenna-strict``)
==============================================  ===============================================

2. Closure
==========

2.1 Partition
-------------

The partition laid out to the new budget missed setup by 0.271 ns in the
ECO's extraction, inside the matched filter (``u_filter/product_even[86]``),
which the ECO's slow-driver step mended (+0.781 ns). That step also put a
buffer beside an ``sg13g2_a21oi_2`` that drove 297 fF of write data wire
and resized its ``buf_2`` load, which took 1.17 ns off the path into
``u_bank_even/u_mem1`` ``A_DIN[25]`` and left it 0.149 ns short of hold at
the slow corner. The SRAMs want up to 1.0 ns of hold there, which the slow
edges give. Nets that reach an SRAM input through buffers alone are now left
to the electrical repair while under 2.0 ns of transition. Sign-off then
read that pin at -0.022 ns at the fast corner, and 14 pins over the slew
limit (2.81 ns on ``mem_write_addr[5]``, a net that ``repair_design`` had
left at 2.52 ns in the flow's extraction). Nets over 2.0 ns are now sized
whatever their slack, hold is repaired to 0.10 ns, as the grade had done
for the same SRAM inputs, and the ECO runs a second time on its routed
result when its extracted report still shows a hold miss or an electrical
violation. On the final partition the first round sufficed.

===============================  =========  =========  =====================
ECO                              Setup      Hold       Electrical
===============================  =========  =========  =====================
first (flow extraction)          +0.781 ns  -0.185 ns  2 slew
SRAM nets kept (sign-off)        +0.374 ns  -0.022 ns  14 slew pins over
final (sign-off)                 +0.374 ns  +0.028 ns  none
===============================  =========  =========  =====================

The grade's partition went through the same scripts. Its DEF after the
ECO is byte-equal in all three versions, so its layout repeats.

2.2 Clock balance
-----------------

The grade's top was built first. Its clock balance left the point FIFO's
clock pins 0.22 ns late in the first round; they share a leaf buffer with
flops, so the balance could only delay the partition branches, and the
FIFO moved with them: +0.133, +0.155, +0.103 and +0.119 ns over four
rounds against the 0.10 ns target. A late SRAM on such a leaf is now moved
onto the net that drives the leaf, within the fanout limit of 8. The
FIFO then came to -0.052 ns in one round on the grade's top and within
0.10 ns on the release's.

2.3 Top
-------

The release's top ECO, timed at nominal RC, read +0.127 ns. Sign-off read
-0.121 ns from ``m_axis_tready`` to ``u_merger/m_axis_tdata[6]``, where an
``sg13g2_a21oi_2`` drove 162 fF at 1.06 ns of transition (0.90 ns of
delay). The top's ECO now runs the partition's slow-driver step and reads
its extraction with sign-off's capacitance factors (``ECO_RC_SCALE``), as
the grade's did. Sign-off then read +0.332 ns setup and +0.068 ns hold.
With the SRAM input step added ahead of the slow-driver step (section 6),
the final release top reads +0.294 ns setup, from ``m_axis_tready`` to
``u_merger/queue_tail[62]``, and +0.068 ns hold.

The grade's top improved from -0.317 to -0.032 ns with the same step. Its
three remaining endpoints ran from ``m_axis_tready`` through
``sg13g2_a22oi_1`` gates that drove 26 to 37 fF at 0.31 to 0.52 ns. The
kit has that kind in one size only, so sizing cannot reach it, and the
step's buffer rule starts at 40 fF. The grade's ECO now puts a buffer
beside such a gate on a path under 0.30 ns of slack once its transition
exceeds 0.25 ns (``ECO_WEAK_TRANSITION``, set for the grade's top alone).
At any load, the rule buffered 45 gates and sign-off read -0.005 ns at
``u_merger/m_axis_tdata[62]``, where a new ``sg13g2_buf_4`` beside an
``a22oi_1`` that had driven 5 fF added 0.24 ns. From 20 fF of load it
buffered 24 gates, and sign-off read -0.0026 ns at one endpoint.

A third round sized gates on that result in a session with the slow corner
alone, where the generated ``clk_axi`` does not mix the corners' latencies.
The resizer stopped on the ECO's global routes (``[ERROR RSZ-0074] Failed
to build tree from global routes for pin 'u_merger/place6228/X'``) and,
with sizing moved ahead of the incremental router, crashed in
``grt::GlobalRouter::addDirtyNet``. After a fresh global route it resized
three cells, from -0.080 to -0.077 ns in its own read, and sign-off then
read -0.033 ns at three endpoints, so that round was dropped and its
script is not in the tree.

The rounds gave the sign-off figures in the following table.

=============================================  ==========  ==========
Grade top ECO                                  Setup WNS   Setup TNS
=============================================  ==========  ==========
without the slow-driver step                   -0.317 ns   -0.59 ns
slow-driver step                               -0.032 ns   -0.072 ns
one-size gates buffered, any load              -0.005 ns   -0.005 ns
one-size gates buffered from 20 fF             -0.0026 ns  -0.0026 ns
slow-corner sizing on that result              -0.033 ns   -0.056 ns
SRAM input step, then the 20 fF round (final)  +0.043 ns   0
=============================================  ==========  ==========

The path of the 20 fF round left the port through 0.88 ns of placement
buffers to the merger's ready select, whose ``sg13g2_nand2_2`` drove 51 fF
at 0.26 ns, and four more buffers fanned the decision out to the 64 output
registers. With the SRAM input step ahead of the rest of the ECO (section
6), sign-off read +0.043 ns at the same endpoint,
``u_merger/m_axis_tdata[1]``, and the grade's setup row left
``signoff/pending``. The paths of the two layouts were not compared gate
by gate.

3. Verdicts
===========

The sign-off verdicts of the release's layouts are given in the following
table. Each run read the layouts of the working build, built by ``make
chan-place chan-backend``, ``make top-place top-backend`` and their
``GRADE=125`` twins, with both tops then made again by the ECO of commit
e7654fa from their balanced databases (``make top-eco -o top-balance``).

======================  ==========================================================
Configuration           Verdict
======================  ==========================================================
``hist_chan``           SIGNOFF PASS, 29 checks (``--record`` run)
``hist_top``            SIGNOFF OPEN, 29 checks pass, mutants open (``tool:``, 25 of 30), ``--record`` run
``hist_chan_125``       SIGNOFF PASS, 29 checks (``--record`` run)
``hist_top_125``        SIGNOFF OPEN, 30 checks pass, mutants open (``tool:``, 25 of 30), ``--record`` run
======================  ==========================================================

4. Own checks
=============

The project's own checks on the release's layouts gave the figures in the
following table, from ``build/handoff`` and the routed databases. Those
that read the final tops (hand-off, flat timing, clock report, hold area,
idle power, scan shift and the stricter antenna check) were run on them.
The reset simulation and the masking checks read the RTL, and the
floorplan checks the placed databases, which the final ECO does not
change; they were run before it and not again.

==============================================  ======================================
Check                                           Result
==============================================  ======================================
``make handoff``                                pass; port budgets within 1.7 ps of
                                                sign-off's, top Liberty clock paths
                                                within 0.1 ps of flat
``make flat-timing``                            setup +0.294 ns (slow), hold +0.028 ns
                                                (fast, func) and +0.068 ns (shift)
``make clock-report``                           insertion 2.675 ns, skew 0.326 ns
                                                (slow); 1.230 ns and 0.225 ns (fast)
``make hold-area``                              1.57% partition, 3.46% top
``make idle-power``                             7.85% (7.76 of 98.83 mW)
``make scan-shift-top``                         all ten chains pass at 25 MHz
``make antenna-strict``                         pass, no item (1,142 s)
``make antenna-strict-cases``                   pass: a long wire on a gate and one
                                                whose diffusion joins only through
                                                Metal2 give Ant.b items, a short stub
                                                none, and the kit's deck passes the
                                                second
``make reset-xsim``                             pass
``make masking-checks``                         pass on all 12 bench runs
``make chan-check``, ``make top-check``         clean
``make scan-guard-cases``                       four cases pass
``make GRADE=125 scan-shift-top``               all ten chains pass
``make GRADE=125 chan-check top-check``         clean
``make GRADE=125 handoff``                      pass; port budgets within 1.5 ps of
                                                sign-off's
``make GRADE=125 flat-timing``                  setup +0.042 ns (slow), hold +0.054 ns
                                                (fast, func) and +0.074 ns (shift)
``make GRADE=125 clock-report``                 insertion 2.704 ns, skew 0.268 ns
                                                (slow); 1.241 ns and 0.199 ns (fast)
``make GRADE=125 hold-area``                    1.47% partition, 3.55% top
``make GRADE=125 idle-power``                   8.16% (8.71 of 106.70 mW)
``make GRADE=125 antenna-strict``               pass, no item (1,225 s)
==============================================  ======================================

5. Not run
==========

The grade's bench with its encoder interval (``make GRADE=125
grade-bench``) and the merger's equivalence (``make GRADE=125
grade-equiv``) read the sources alone, which the final ECO does not change,
and were not run again on the final tops; continuous integration runs
both. The hand-off SDC was read by OpenSTA only. The grade's own checks
ran on its final top, after its ``--record`` run.

6. Clean-clone make signoff
===========================

The layout and sign-off phases of ``make signoff`` ran on a clean clone of
commit 23473cf, with the clone brought to cc20d88 (records and documents
only) before its sign-off phase. Both partitions and the grade's top came
out byte-equal (DEF) to the working build. The release's top did not: its
global placement read a routing overflow of 197.7488 where the working
build read 197.7458 (``[INFO GPL-0041] Total routing overflow``), and the
layouts part from there. The figures of the clone are given in the
following table.

======================  ==========================================================
Run                     Result
======================  ==========================================================
``hist_chan``           SIGNOFF PASS, setup +0.374 ns, hold +0.028 ns
``hist_top``            SIGNOFF FAIL on ``electrical``: ``u_point_fifo/u_macro``
                        ``A_DIN[20]`` at 0.6219 ns (at most 0.5952); setup
                        +0.169 ns, hold +0.063 ns; mutants open (``tool:``)
``hist_chan_125``       SIGNOFF PASS
``hist_top_125``        SIGNOFF OPEN, setup -0.0026 ns and mutants, as in section 3
release own checks      handoff, scan shift, floorplan checks, flat timing
                        (+0.169 ns, +0.028 ns), clock report (2.826 ns, 0.318 ns),
                        hold area (1.57%, 3.51%) and idle power (7.67%) pass
grade own checks        as in section 4: flat timing fails at -0.003 ns, grade
                        bench (1094 s) and merger equivalence pass
======================  ==========================================================

The top's ECO did not run the partition's SRAM input step
(``eco/sram_inputs.tcl``), which buffers every SRAM input over 80% of its
0.595 ns limit. The top's ECO now runs it. On trial copies of the clone's
release top and the working build's grade top, the ECO buffered two and
one SRAM inputs, and sign-off's ``electrical`` and ``slack`` checks gave:

======================  ==========  =========  ==============
Trial top               Setup       Hold       Electrical
======================  ==========  =========  ==============
release, clone's        +0.235 ns   +0.064 ns  pass
grade                   +0.043 ns   +0.054 ns  pass
======================  ==========  =========  ==============

The working build's tops were then made again by the top's ECO of commit
e7654fa from their balanced databases. The grade's came out byte-equal
(DEF) to its trial, and the release's, on the working build's own
placement, had one SRAM input buffered (the clone's had two). Their whole
sign-off is that of section 3, with the figures of sections 2.3 and 4. A
whole sign-off run of the clone's release top with the step, without
``--record``, ended SIGNOFF OPEN: 29 checks pass, setup +0.235 ns, hold
+0.064 ns, and the mutant row is open with the same survivors. ``make
signoff`` was not repeated on a clean clone of the final commit.
