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
     - Partition sign-off hold +0.051 ns and top hold +0.087 ns at the fast
       corner, flat hold +0.049 ns. Flat clock report: skew 0.520 ns over
       all sinks and 0.263 ns inside each partition, SRAMs within the
       flops' spread. Hold buffers 1.07% (partition) and 3.00% (top) of cell
       area.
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
     - Flat clock report: insertion 2.550 ns at the slow corner, each
       partition pin reached in under 1 ns, 1.33 ns mean inside the
       partition.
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
