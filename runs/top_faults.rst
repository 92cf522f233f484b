.. ===========================================================================
.. top_faults.rst : five functional faults of the top and their mends
.. ===========================================================================

===============================
Functional faults of the top
===============================

1. Faults
=========

Five faults were found at the top's ports of release 1.2 (the frozen RTL
with ECO 1) and of the 125 MHz grade, which shares that RTL outside the
point merger. Each is mended in the RTL of release 1.4, and each has a test
of its own in the testbench, selected by the plusarg in the table. The
line numbers are those of release 1.2's sources (commit fa7852f with
``eco/eco1/rtl.patch``).

The faults, their causes and their mends are listed in the following
table.

===  ==========================================  ===========================================  ================================  ==================
No.  Fault at the ports                          Cause                                        Mend                              Test
===  ==========================================  ===========================================  ================================  ==================
1    AXI responses behind a window access wait   the window's SRAM cycle started only in      the cycle starts whenever the     ``window_flush``
     on ``m_axis_tready`` (20,000 cycles with    idle (``axil_regs.sv:338``), and the         sequencer is neither armed nor
     no answer, then 68 to 75 cycles after it    sequencer leaves flushing only when the      running and no wake is due
     rose)                                       last record has left the top
2    a flyback from 32768 counts or more is      the step back was the sign bit of the        the step back is ``s < s'``,      ``flyback_wide``
     taken as a step forward, and no frame       16-bit difference                            unsigned
     starts again until a core reset             (``angle_tracker.sv:65``)
3    a disable in the cycle of a due crossing    ``advance`` did not exclude the early end    ``advance`` excludes it           ``disable_cross``
     takes the crossing: a third column closes   (``column_sequencer.sv:156``)
     and the block stays busy 560 cycles longer
4    an AXI reset 4 cycles before ``tdc_ready``  FIELD was copied at the start edge, the      every shadow loads at the start   ``axi_reset_start``
     rises runs the frame with the programmed    other shadows one edge later from            edge on one decision
     FIELD and the reset THRESHOLD, COEF and     registers that the reset had just cleared
     FIRE_OFFSET
5    a CONTROL write in a core reset is          every register write was answered OKAY       SLVERR while the core is in       ``control_reset``
     answered OKAY and lost                      (``axil_regs.sv:171``), while MAP_ENABLE     reset, MAP_ENABLE unchanged
                                                 is held in that reset
===  ==========================================  ===========================================  ================================  ==================

The documents state the mended behaviour: *Angle-binned point
histogrammer: specification*, sections 4.2, 4.4, 4.7 and 7, and
*Histogrammer: ports and registers*, sections 3 and 5.

2. Tests
========

Each new test was run on release 1.2's sources and on the mended RTL, by
Verilator through the sign-off command's bench, with the results in the
following table.

====================  ======================  ===============
Test                  Release 1.2 sources     Mended RTL
====================  ======================  ===============
``window_flush``      fails                   passes
``flyback_wide``      fails                   passes
``disable_cross``     fails                   passes
``axi_reset_start``   fails                   passes
``control_reset``     fails                   passes
====================  ======================  ===============

The testbench's model changed where the mended behaviour differs: the
step-back compare of section 4.2 and the window rule of section 7, which
the ``core_reset`` test had checked as "window write answered while the
readout flushes" and failed on the mended RTL until the model followed.
The Python reference model (``model/hist_model.py``) takes the same
compare.

3. Scan chain guard
===================

``flow/common/scan_stitch.tcl`` kept a chain from ending on a reset
synchronizer's first stage by the name pattern ``*stage1_n*``, which no
flop has carried since the RTL freeze, so the guard never acted. The
first stages are now the scan flops whose data input comes from a port of
``SCAN_RESET_PORTS`` (``rst_n`` and ``rst_axi_n`` at the top) through
buffers and inverters alone, and the stitch stops unless each port has
exactly one. ``make scan-guard-cases`` builds a small block whose chain 8
would end on a first stage and shows the guard move it, and shows the
stitch stop on a port with no first stage and on a port with two. A first
version that counted the first stages over all ports together let the
second of those cases through, which that case was added to show.

4. Partition output budget
==========================

Release 1.2's partition gave each output 3.5 ns outside, which left
4.94 ns from register to pin, while the top took 4.45 to 4.55 ns on its
side of the record and status outputs from the west partitions. A
partition repaired to that budget could have missed the 8.70 ns period by
up to 0.61 ns flat. The outputs now get 4.8 ns outside (3.64 ns inside),
as the 125 MHz grade's do, the partition of release 1.4 is signed off
against it, and ``constraints/hist_chan_budget.tcl`` hands it off with
the clock latency.
