.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=======================================
Histogrammer: design review
=======================================

1. Review
=========

Before design work started, the plan was reviewed by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step and reported only faults that they
could show with a failing case. The plan was then fixed, and the fixes stand
in the specification. A second review of the plan found three further cases,
which were upheld and are now fixed in the specification as well.

2. Findings
===========

The findings are listed in the following table. Section numbers refer to the
specification unless another document is named. The last column names the
bench run, model or script that covers each case, with its result. Every
bench run and both models named there pass. A miss stands in the list of
open items (``signoff/pending``) with its figure.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Forwarding compared the word address alone. Across a bank swap, the
       last update of column c (``u_mem0``, word 100) and the first update of
       column c + 2 (``u_mem1``, word 100) met in one compare window, so the
       count of c was carried into c + 2 and a target at constant range left
       a ghost peak in the next column of that parity.
     - Stage M compares the SRAM select together with the word address
       (section 5.2).
     - ``rmw_pipeline.m`` with two SRAMs and one word across a swap, whose
       address-only variant fails. ``+test=collide`` with one constant bin
       across swaps.
   * - DR-2
     - high
     - Extrapolation from the last encoder sample let the angle step back by
       up to 2 LSB from quantization alone. About 15% of crossings fell in
       such a step. Photons of a closed column then reached the bank's new
       column, and a second crossing closed a column again while its SRAM
       was draining.
     - The tracker aims from its present angle and never steps back (section
       4.2). The sequencer closes only on passing the highest column reached
       and tags photons with it (section 4.4).
     - ``+test=sweep``, a noisy decelerating sweep with a reversal inside
       the field.
   * - DR-3
     - high
     - The last column took shares from one interval only, so columns N - 2
       and N - 1 closed at the same crossing at the end of every line. With
       one readout the last record of column N - 1 left about 1,049 cycles
       after its close, against 550.
     - Intervals run from before column 0 to after column N - 1, and the
       virtual columns -1 and N are discarded (section 4.3). Closes are at
       least 560 cycles apart, and at an early end the upper column closes
       one spacing after the lower (section 4.4).
     - ``+test=edges`` (latency 542 and 541 cycles) and ``+test=workload``
       (542 cycles).
   * - DR-4
     - high
     - After a disable and enable in mid-frame, a scan reversal, or 160 us of
       stream backpressure that filled the FIFO, a close found the bank's
       other SRAM still draining. Updates landed in the draining SRAM, its
       write-back erased them, and port A had two writers.
     - A swap waits for a free SRAM while the bank's shares are dropped and
       counted (section 5.2). No frame starts while a column is open or
       draining (section 4.4). The merger drops whole columns when the FIFO
       lacks room, so backpressure never reaches a partition (section 4.6).
     - ``bank_swap.m`` with back-to-back closes, whose variant without the
       wait fails. ``+test=remap`` and ``+test=backpressure`` (whole columns
       dropped). The pending-close path cannot be reached from the ports and
       is asserted in the partition.
   * - DR-5
     - high
     - A core reset alone reset the ``clk_axi`` toggle and ``s_axil_phase``,
       stopping ``clk_axi`` or shifting its phase by one core cycle. An AXI
       reset alone cleared the mapping enable, the offsets and the
       coefficients in mid-frame, on untimed paths into ``clk`` flops.
     - Both resets are synchronized on ``clk``, and the toggle belongs to the
       AXI reset domain (section 6). The core works from shadow
       configuration loaded at frame start (section 4.7).
     - ``+test=core_reset`` and ``+test=axi_reset``, with ``s_axil_phase``
       checked in every cycle. The crossing check of sign-off passes at both
       levels.
   * - DR-6
     - high
     - Useful skew of 0.4 ns at the SRAM clock pins used most of the 0.7 ns
       skew target. The plan also took the fast-corner hold of the SRAM
       inputs for the slow one, where it is 0.80 to 1.07 ns, so a register
       driving ``B_ADDR`` still missed hold by 0.24 ns.
     - SRAM clock pins are balanced with the flops, and hold at the SRAM
       inputs is fixed with delay cells (section 9). Skew is shared as
       0.25, 0.30 and 0.15 ns (section 12.2).
     - Partition sign-off hold +0.072 ns and top hold +0.079 ns at the fast
       corner, flat hold +0.037 ns. Flat clock report: skew 0.546 ns over
       all sinks and 0.302 ns inside each partition (open against its
       0.30 ns share), SRAMs within the flops' spread. Hold buffers 2.06%
       (partition) and 2.87% (top) of cell area.
   * - DR-7
     - medium
     - The calibration table sat behind the datapath gate, which is closed
       while mapping is disabled. Writes in idle were answered OKAY but never
       reached the SRAM. Window reads while mapping took the single port from
       the mapper. Writes were accepted during a core reset, and
       ``tdc_ready`` stayed high in idle.
     - The table has its own gate, the response follows the SRAM cycle, and
       accesses while mapping or in a core reset get SLVERR (section 7). The
       photon ports are not ready in idle (section 4.5).
     - ``+test=calib`` and ``+test=core_reset``.
   * - DR-8
     - medium
     - With the SRAM pairs lying side by side, a 3:2 outline is at least
       1,411 um wide, and 16,000 cells cannot fill it to 52%.
     - Upright SRAMs in facing pairs across vertical channels, with the
       outline derived from the cell area (section 10.1).
     - Floorplan check in CI. Sign-off DRC of the routed partition: clean.
   * - DR-9
     - medium
     - The clock path from the port through the die centre to the far bank
       flops is about 3.75 mm. With stock buffer spacing on the flow's clock
       wire, insertion came to 4.4 to 4.8 ns, and over 5.1 ns with buffers
       100 um apart.
     - Trunk and branches on Metal5 with a non-default rule and large
       buffers, and a budget per segment (section 12).
     - Flat clock report: insertion 2.826 ns at the slow corner, each
       partition pin reached in under 1.4 ns with the balance pass's delay
       cells, 1.26 ns mean inside the partition.
   * - DR-10
     - medium
     - A bin saturates at 64 photons. Three saturated bins through symmetric
       taps give equal filter outputs, so a strict local maximum finds no
       peak for the strongest return, and a loose one spends both slots on
       one target.
     - The count unit and saturation point are stated (section 2), and the
       peak is the first bin of a plateau (section 5.4).
     - ``+test=collide`` with saturated plateaus and tied peaks.
   * - DR-11
     - low
     - With the FIFO full, the pointers are equal. When ``m_axis_tready``
       returned, a write allowed on "not full or reading" wrote the word
       being read at the same edge, and the SRAM returned undefined data.
     - The FIFO is written only when a registered count shows two free words
       (section 4.6), and its wrapper asserts that the ports never meet on
       one word.
     - ``+test=backpressure`` with the wrapper assertion.
   * - DR-12
     - low
     - The point FIFO with 40 um halos at the die centre of a 300 um spine
       displaced the root gates, and its middle read-data pins were about
       400 um from placeable rows, about 69 fF against a 64 fF limit.
     - A 360 um spine, the FIFO at the east end with a halo on its pin side
       only and a 40 um placeable strip at its pins (section 10.3).
     - Top placement and the top's ECO, which buffers every SRAM output
       net over 45 fF at its pin. Sign-off capacitance: no spine SRAM pin
       over 64 fF (``u_point_fifo`` ``B_DOUT[21]`` read 69.58 fF before the
       ECO).
   * - R2-1
     - medium
     - ``m_axis_tlast`` had no defined meaning, and the FIFO word had no bit
       to carry it, so the SoC DMA could not find the end of a column.
     - ``m_axis_tlast`` marks the last record of a column, record bit 23
       carries it through the FIFO, and a column without a record sends no
       packet (section 4.6, and *Histogrammer: ports and registers*, section
       4).
     - Every bench run checks ``m_axis_tlast`` and bit 23 on every record,
       and that a column without a record sends nothing.
   * - R2-2
     - high
     - A core reset while a calibration window access waited for its SRAM
       cycle left the access without a response and hung the AXI4-Lite
       port. A frame start in the same window had no defined outcome.
     - The access is held in the AXI domain and is cancelled with SLVERR if
       a core reset or mapping starts before its SRAM cycle (section 7).
     - ``+test=core_reset`` (a pending access cancelled with SLVERR) and
       ``+test=calib``.
   * - R2-3
     - medium
     - The mapping enable was required both to stop a frame at once and to
       survive an AXI reset, which one register in the AXI domain cannot do.
     - ``MAP_ENABLE`` is a core register changed only by a completed AXI
       write or a core reset, and the rest of the configuration is shadowed
       at frame start (section 4.7).
     - ``+test=axi_reset`` (the frame continues through an AXI reset) and
       ``+test=remap``.

3. Layout findings
==================

After the first full pass, the landed floorplan, scripts and run records
were read against the requirements, and the faults below were found. Each
was fixed at its cause, and both levels were rebuilt from the floorplan
(``runs/signoff_third_pass.rst``). They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L-1
     - medium
     - The top's die (2,739.52 by 2,179.28 um) was derived from the
       first-estimate partition of 1,349.76 by 899.64 um. With the hardened
       partition of 1,294.08 by 865.62 um in the die corners, the channel
       was 131.36 um wide against at most 40 um, the spine 428.04 um high,
       and each partition clock pin 322 um from the die centre.
     - The die is derived from the partition's own outline with a channel
       of 20.16 um and a spine of 359.10 um, and the partitions are placed
       from the die centre (specification, section 10.3).
     - ``make top-check`` (8 failures on the old die, none on the new),
       and the top sign-off goal ``die_area_um2``: 5,546,649 um2 against at most 5,591,000 um2, met.
   * - L-2
     - medium
     - The partition grid had no Metal5 straps, although the requirements
       give the partitions Metal5 and TopMetal1 for their grid. A Metal5
       strap over a Metal1 rail, of either net, takes away that rail's
       via stack to TopMetal1 (PDN-0179).
     - Metal5 straps 1.6 um wide, one pair every 151.2 um, each centred
       between two rails and joined to the TopMetal1 straps (section 11).
     - Partition sign-off ``ir``, ``lvs`` and ``drc``: IR drop 0.13%, LVS and DRC clean.
       Global route: no overflow (*Partition grid on Metal5*).
   * - L-3
     - low
     - R90 beside R270 reverses one SRAM's pin column, so each pair's
       shared nets run the channel's height.
     - None. The mirror image (MXR90) raised global-route overflow over
       the turned SRAM and lost setup on its write data in two runs, so
       R270 stays (section 10.2).
     - Global route of both orientations (*Partition grid on Metal5*).
   * - L-4
     - medium
     - The top's own flops were clocked about 0.3 ns after the partitions'
       flops at the slow corner, because the branches were balanced from
       placement estimates.
     - A balance pass on the routed top (``make top-balance``, run by ``make top-eco``) measures every top branch and spine SRAM from the flow's extraction against the partitions' mean flop arrival, edits the stages at the branch roots, and delays the four partition branches alike where a top branch cannot be made earlier (section 12.2).
     - ``make top-balance``: every branch within 0.065 ns of the partition flops at the slow corner after two rounds (datapath +0.166 ns, ungated +0.151 ns and point FIFO +0.218 ns before). Flat and extracted (``make clock-report``) the top's flops still arrive 0.22 to 0.34 ns after the partition flops, which stands open.
   * - L-5
     - medium
     - The point stream's registers sat near the die centre. The port
       buffers drove up to 1.4 mm of wire, and the ``m_axis_tready`` input
       buffer stood 956 um from its port.
     - The port registers of every group are held in a strip at the edge
       of the spine beside their pins (section 10.3).
     - ``make top-port-report``: 74 of 287 ports over 100 um, against 283 on the old die. The TDC lanes, encoder and stream lie within 135 um. The resets, ``scan_en``, ``test_mode``, the partition scan chains and ``s_axil_phase`` are left out by design, and AXI4-Lite read data registers lie 100 to 205 um away.
   * - L-6
     - medium
     - The top's ECO router rerouted the root clock net ``clknet_0_clk``,
       which no ECO cell touched, and left it in two pieces.
     - The detailed router reads a net's wires at the default width and rips up double-width nets near any violation. Routed clock nets with a non-default rule are held FIXED while an ECO routes (``eco/clock_wires.tcl``).
     - The split-net step in every ECO, with its bad-input cases in CI;
       top sign-off ``lvs``: clean, no split net in the final ECOs.
   * - L-7
     - low
     - With both corners in one session, the generated ``clk_axi`` took
       the fast corner's latency up to its gate on its early side at the
       slow corner, and the top's clock report read a 0.58 ns spread in
       the AXI branch and 0.741 ns of skew after the tree.
     - The top's clock report runs one corner a session, as sign-off
       times (0.230 ns and 0.394 ns).
     - ``make top-clock-report``; ``make clock-report`` (flat): flat skew 0.546 ns at the slow corner.
   * - L-8
     - medium
     - In the partition rebuilt with Metal5 straps, a buffer of the even
       bank's write data chain sat 520 um off its driver's path, and the
       a21oi_2 driver carried 373 fF. Sign-off setup was -0.123 ns.
     - The partition ECO moves chain buffers that add over 100 um of wire
       onto their driver's path, where setup is short and hold has room.
     - Partition sign-off ``slack``: setup +0.006 ns, hold +0.075 ns.
   * - L-9
     - low
     - Five mutants of the draw over all modules survive the top's bench,
       and the sign-off proofs leave them undecided.
     - None in the design. The bench checks that idle outputs hold, and
       ``make masking-checks`` shows on all ten runs that the five
       effects stay inside (*Top mutant survivors*).
     - Top sign-off ``mutants``: 25 of 30, open with a ``tool:`` reason.
   * - L-10
     - medium
     - With the port registers at the spine's east edge, six top pins drove
       over 300 fF at sign-off (``u_regs/s_axil_rdata[11]`` 323 fF), where
       the flow's extraction read them under the limit and the ECO's
       ``repair_design`` timed its fixes without wire parasitics.
     - The top ECO gives every net over 80% of its driver's limit in the
       flow's extraction a buffer halfway to its far loads.
     - Top sign-off ``electrical``: no pin over its limit.
   * - L-11
     - low
     - On the partition rebuilt with Metal5 straps, the flops and SRAMs of
       each partition spread 0.302 ns at the slow corner in the flat,
       extracted clock report, against the 0.30 ns share of section 12.2.
       The budget, from the flow's extraction, reads 0.275 ns.
     - Two leaf buffers of the filter hung on a driver 300 um away while a
       sibling of that driver stood 40 um from them. A step ahead of the
       partition ECO moves late leaves to a nearer sibling with room
       (*Fourth pass*, section 2.2).
     - ``make clock-report``: 0.183 ns per partition at the slow corner.
   * - L-12
     - medium
     - Flat and extracted, the top's own flops arrived 0.22 to 0.34 ns
       after the partition flops, where the balance pass read 0.065 ns.
       The partition budget was taken with the partition's
       ``sg13g2_buf_4`` at its clock pin, which put the partition flops
       about 0.13 ns late, and the pass aimed at the budget's middle.
     - The budget is taken with the top's branch buffer at the pin and
       gives a mean flop latency, and the top counts it from the branch
       buffer's output. ``make clock-report`` judges each branch flat.
     - ``make clock-report``: branches -0.039 to +0.004 ns at the slow
       corner; it failed on the third pass's layouts (+0.233 to
       +0.314 ns).

4. Hand-off findings
====================

Release 1.0 was read as an integrator receiving the block would read it,
and the faults below were found. Each was fixed at its cause, and both
levels were rebuilt once with all of the fixes for release 1.1
(``runs/release_1.1.rst``). They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L-13
     - medium
     - The hand-off SDC of each level sourced the sign-off command's SDC
       procedures for its port budgets, so an integrator's timing session
       could not read it, and the integration notes asked for latencies
       to be added by hand.
     - ``make handoff`` writes each level's SDC per mode as plain SDC,
       with every budget counted from a named register clock pin and an
       offset to the registers' mean arrival, and times each level in a
       plain ``sta`` session from its hand-off views alone
       (*Histogrammer: integration notes*, section 4.1).
     - ``make handoff``: every setup and hold figure of both levels, modes
       and corners within 5 ps of sign-off (at most 1.6 ps in the partition
       and 1.2 ps in the top on the layouts of release 1.1). ``make
       handoff-cases``: fails on an SDC without the inputs' setup budget
       and on one with a budget on a missing port.
   * - L-14
     - medium
     - The partition's worst setup path met by +0.012 ns, with 2.5 ns of
       its 9.2 ns in load and wire: an ``sg13g2_a21oi_2`` drove 327 fF of
       write data wire at 2.1 ns of transition, because repair times its
       wires without parasitics.
     - The partition ECO sizes each slow driver on a setup path for its
       extracted load, or buffers it where the kit has no larger size, and
       buffers SRAM inputs whose transition nears the limit.
     - Partition sign-off ``slack``: setup +0.392 ns, hold +0.031 ns.
       ``make flat-timing``: the partition's paths at +0.391 ns, flat
       setup +0.396 ns (a top path).
   * - L-15
     - low
     - The ``clk`` port net ran about 1.1 mm on Metal5 to the first trunk
       buffer, so the block's insertion and root slew depended on the
       SoC's clock driver and that wire.
     - An ``sg13g2_buf_8`` within 20 um of the port takes the port net,
       and the trunk runs from it in four ``sg13g2_buf_16`` stages
       (specification, section 12.1).
     - The top's clock report on the final database: the buffer 16.5 um
       from the port, 9.8 fF on the port net. ``make clock-report``:
       insertion 2.458 ns, skew 0.416 ns, branches -0.050 to +0.007 ns
       at the slow corner and on the same side at the fast corner.
   * - L-16
     - low
     - Neither level had spare cells, so a late logic fix needed a
       placement change and a full rebuild.
     - 20 groups in the partition and 16 in the top, each of seven tied
       gates and a scan flop, spread over the rows (specification,
       section 10.4).
     - Both sign-offs pass with them (the top's mutant row aside). The
       place, floorplan, scan and clock checks count the spare flops
       apart; both layout pictures mark the groups.

5. ECO 1 findings
=================

The change of ECO 1 (``STATUS`` bit 6) and its ECO plan were read by a
reviewer with no part in the change, who worked concrete cases through the
RTL patch, the specification text and the ECO scripts: reads in mid-stall,
at the edges where a stall begins and ends and where ``m_axis_tvalid``
rises, the first read after each reset, reads in scan shift, the new paths'
timing from ``m_axis_tready`` at the east edge, and the spare groups'
distance from the nets they join. No functional fault was found. The
findings are listed in the following table (``runs/eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - high
     - The first routing of the ECO broke the antenna rule on the old D
       net (ratio 254 against 200 on Metal4): a 250 um Metal3 run joined
       the mux input alone. Jumper repair left it, and the ECO may add no
       diode. The next routing broke it on a neighbour that the router
       moved (``u_regs/net4222``, 223).
     - Long Metal2 and Metal3 guides of the touched nets are lifted two
       layers before routing, and any net that then breaks the rule is
       taken up and routed again on lifted guides.
     - ``route.tcl`` stops on any antenna fault; sign-off ``antenna`` and
       ``frozen`` on the ECO'd top.
   * - E-2
     - low
     - The route step's own timing, with both corners in one session,
       gave hold misses of -0.313 and -0.193 ns on the new paths, because
       the generated ``clk_axi`` takes slow delays on its capture side
       there. One corner a session gives +0.193 and +0.291 ns.
     - The step reports setup only; hold is judged one corner a session.
     - ``make eco1-report`` and sign-off ``slack``.
   * - E-3
     - low
     - Specification section 4.6 said that a read "samples
       ``m_axis_tvalid`` and not ``m_axis_tready``", which reads as if
       ``m_axis_tready`` were not sampled.
     - The bit is given as ``m_axis_tvalid && !m_axis_tready``.
     - ``test=stall``, the check on every ``STATUS`` read.
   * - E-4
     - low
     - *Histogrammer: ports and registers* said that after the edge
       raising ``m_axis_tvalid`` the bit reads 1 "from the next edge",
       a core edge, where a read loads only at a ``clk_axi`` edge; and a
       read loaded at the edge where core reset ends reads bit 3 as 0 and
       may read bit 6 as 1, which "reads 0 in core reset" left unstated.
     - The row names a later edge while the record waits, and the bit is
       stated as 0 while bit 3 reads 1.
     - ``test=stall`` (reads placed on those edges and after each reset).
   * - E-5
     - low
     - The ``m_axis_tready`` path meets hold (+0.291 ns, fast corner)
       only because it is tapped behind the release's hold delay cell;
       the copy before it would leave about +0.03 ns, and a metal-only
       change cannot add a delay cell.
     - The tap is chosen by query behind the delay cell, as stated in the
       script.
     - Sign-off ``slack`` at the fast corner and ``make eco1-report``.
   * - E-6
     - low
     - The failed routings and the bench's runs on wrong RTL were
       recorded nowhere, and the layout that passed sign-off was built
       before the route script's report lines changed.
     - ``runs/eco1.rst`` records them; ``make signoff`` from a clean clone
       rebuilds the ECO from the committed scripts.
     - ``runs/release_1.2.rst``, section on the clean clone.

6. 125 MHz grade findings
=========================

The plan of the 125 MHz grade (specification, section 15) was read before
the grade's flow and RTL work by a reviewer with no part in it, who retimed
release 1.2's sign-off databases at 8.00 ns and worked these cases through
the budgets: the ``m_axis_tready`` path, the partition's ``pt_ready`` path
and port budget, the paths between ``clk`` and ``clk_axi``, hold at the
SRAMs and across the partition boundary, the read-modify-write loop of the
banks, the SRAM read paths, power and IR drop, and the encoder interval.
The grade's one RTL change (section 15.4) was then read by a second
reviewer with no part in it, who simulated it against release 1.2's merger
in Icarus and Verilator and synthesized both. The findings are listed in
the following table (*125 MHz grade closure*).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - high
     - ``m_axis_tready`` missed 8.00 ns by 0.31 ns on release 1.2's
       layout: 79 endpoints in the merger, 3.18 ns from the port to the
       register against 2.87 ns once setup and the clock derate are taken.
       Moving the merger to the east edge gains at most the 0.34 ns of one
       crossing, and sizing about 0.3 ns.
     - A placement trial at 8.00 ns came first. It missed by 1.13 ns
       placed and by 0.69 ns after the tree and repair, so the merger's
       decisions are formed for a ready and a stalled stream and the port
       selects last (section 15.4), and the top repairs to a 0.30 ns
       margin.
     - Sign-off ``slack`` of ``hist_top_125``; ``make flat-timing``;
       ``make grade-equiv``; the bench's close latency.
   * - G-2
     - medium
     - The top's side of the record outputs took 4.45 to 4.55 ns from the
       west partitions, against the 3.5 ns of the partition's budget, so
       the two sides added to 9.05 ns.
     - The outputs get 4.8 ns outside and the partition 2.94 ns, which is
       three times what its side takes (section 15.2).
     - Partition sign-off ``timing`` port budgets; ``make flat-timing``.
   * - G-3
     - medium
     - No sign-off check needed the 0.74 ns hold cell at ``pt_ready``: the
       path keeps +0.34 ns of hold without it. The flow's repair after the
       tree put it there, with a 0.12 ns margin on placement estimates.
     - At 8.00 ns the flow's setup repair runs first and hold repair may
       not spend the path's setup slack, so no delay cell is put at the
       pin. The fan-out is rebuilt by the repair.
     - Partition sign-off ``slack`` at both corners (+0.121 ns setup,
       +0.075 ns hold). In the grade's routed partition ``pt_ready`` drives
       only its two antenna diodes and ``input1143``, an ``sg13g2_buf_1``
       (read from ``build/hist_chan_125/results/6_final.odb``).
   * - G-4
     - medium
     - The read table of section 15.3 gave 0.36 ns for the bank SRAMs
       where release 1.2's report gives 0.11 ns: the table left out the
       ECO's output buffer (0.21 ns) and took 1 ns of unshared clock path
       for 1.25 ns.
     - The table is taken from the report, with the buffer as a row, and
       names the 0.24 ns window of the SRAM clock.
     - Partition sign-off ``slack`` on ``read_word*`` and ``A_DIN*``.
   * - G-5
     - low
     - A filter product path missed 8.00 ns by 0.07 ns on release 1.2's
       layout, with three ``sg13g2_buf_1`` in series on the coefficient
       fan-out.
     - Listed in section 15.3. Synthesis and repair at 8.00 ns.
     - Partition sign-off ``slack``.
   * - G-6
     - low
     - The 32-bit drop counter missed by 0.12 ns (22 levels of ripple
       increment).
     - Listed in section 15.3. Synthesis at 8.00 ns.
     - Top sign-off ``slack``.
   * - G-7
     - low
     - The partition's hold slack of +0.031 ns is at a bank SRAM address
       input, from the ECO's hold margin of 0.05 ns; section 15.3 named no
       cause.
     - The grade's ECO repairs hold to 0.10 ns (``CHAN_ECO_HOLD_MARGIN``).
       Those inputs have over 2 ns of setup slack.
     - Partition sign-off hold at the fast corner: +0.075 ns.
   * - G-8
     - low
     - The power workload names the run ``test=$power_test`` without a
       period, and the bench's default period is 8.7 ns.
     - None needed: sign-off runs the workload at the SDC's period
       (``signoff help layout``, power), as it adds ``+period_ns`` to every
       bench run.
     - Sign-off ``power`` of both grade levels, whose workload is read
       at 8.00 ns.
   * - R-1
     - high
     - Synthesized alone with ideal clocks, the changed merger gained only
       0.22 ns on its worst ``m_axis_tready`` path and nothing on
       ``out_data``, where the select still fans out to about 400
       register inputs.
     - Judged on the grade's placed top: the worst placed slack went from
       -1.13 to +0.05 ns before repair, and after the tree from -0.69 to
       -0.32 ns, with ideal clocks and single-corner timing respectively.
       The rest is closed by repair at a 0.30 ns margin.
     - Sign-off ``slack`` of ``hist_top_125``.
   * - R-2
     - medium
     - ECO 1's ``STATUS`` bit 6 path from ``m_axis_tready`` into
       ``s_axil_rdata[6]`` gets about 20 more loads on the port net.
     - Timed in single-corner sessions after the tree: +0.25 ns with the
       derates. The flow's two-corner session reads it about 0.5 ns
       short, because the generated ``clk_axi`` mixes the corners.
     - Sign-off ``slack`` in mode ``func`` on ``clk_axi``.
   * - R-3
     - low
     - ``late_select`` stays a module only while
       ``SYNTH_MINIMUM_KEEP_SIZE`` is 0; with a keep size of 20 it was
       flattened and the gain was lost.
     - The module carries ``keep_hierarchy``.
     - The grade's synthesized netlist keeps ``u_ready_select`` (module
       ``late_select$hist_top.u_merger.u_ready_select`` in
       ``build/hist_top_125/results/1_2_yosys.v``).
   * - R-4
     - low
     - The select's function renamed the signals it reads, and the new
       section stood far below the queue logic that uses its results.
     - The arguments carry the signals' names, and the queue section
       points to the select.
     - Review only.
