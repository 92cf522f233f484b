.. ===========================================================================
.. idle_power.rst : idle against full-load power, by level and branch
.. ===========================================================================

=====================================
Histogrammer: idle power
=====================================

1. Idle state
=============

Idle covers the mirror flyback and the gaps between frames. The sequencer
enters idle once every close of the frame has been issued, every readout has
ended and the last record has left the top, and it then closes the root gates
of the four partitions and of the top datapath (specification, section 4.5).
The SRAMs are disabled. The calibration table's gate opens only while mapping
runs or a window access is pending. What stays clocked is the trunk, the
seven root gates themselves, the ungated branch (tracker, sequencer, core
registers, reset synchronizers and the ``clk_axi`` toggle) and the
``clk_axi`` branch (AXI4-Lite slave and register file), so that the
registers and the AXI port stay alive.

2. Measurement
==============

Both figures are standard-cell power, macros left out, from the sign-off
command's power runs of the final netlists with extracted parasitics at the
typical corner. Each level is run on the activity of two testbench runs. The
``workload`` run gives full load over its sustained window, one photon per
lane per cycle across full lines. The ``idle`` run gives idle over a window
that starts 100 cycles after ``STATUS`` shows idle and lasts at least 10 us,
with encoder samples every microsecond and the AXI4-Lite master polling
``STATUS``. The testbench prints the start and end of each window, and the
power runs read them. The block's figure is the top's own cells plus four
partitions. ``make idle-power`` makes the four runs and checks the 15% limit,
and ``make idle-figures`` writes section 5 from them.

3. Results
==========

On the layouts of commit b8b0c03 the block's idle power is 8.00% of its
full-load power (7.77 of 97.07 mW), against the specification's 15%. The
partitions draw only leakage in idle. The top alone stays at 36% of its own
full-load power, because its ungated and ``clk_axi`` branches and the trunk
keep running and hold most of its clocked registers. These three draw about
3.9 mW of clock tree power in idle, half of the block's idle power, as given
in section 5.2 and in *Histogrammer: clock distribution*, section 7.7. The
limit applies to the block, and the partitions carry most of the full-load
power.

4. What was run
===============

The four power runs take about five minutes with two threads. The branch
table of section 5.2 books each tree cell and each clocked register or SRAM
to the branch that the query of the routed top finds it on, and shows a
branch as stopped when its tree cells switch with less than 2% of their
workload dynamic power. The power runs count no glitches, because the
activity comes from a simulation without cell delays. Only the typical
corner is run. Section 5 is generated and must be generated again for every
new layout.

5. Figures
==========

.. include:: figures/idle_power.inc
