.. ===========================================================================
.. hist_chan_grid.rst : partition Metal5 grid and SRAM orientation
.. ===========================================================================

========================
Partition grid on Metal5
========================

1. Runs
=======

The partition was taken from synthesis through ``make chan-place``,
``make chan-cts`` and ``make chan-grt`` six times, with six threads in every
run. The runs share one synthesized netlist and differ only in the grid
script and the orientation of each bank's ``u_mem1``. They are named in the
following table.

===============================  ==============================================
Run                              Grid and orientation
===============================  ==============================================
``hist_chan_grid_base``          Metal1 rails and TopMetal1 straps only, R270
``hist_chan_grid_wide``          Metal5 straps 2.4 um wide every 75.6 um, R270
``hist_chan_grid_mirror``        Metal1 and TopMetal1 only, ``u_mem1`` at MXR90
``hist_chan_grid_wide_mirror``   Metal5 straps 2.4 um every 75.6 um, MXR90
``hist_chan_grid_narrow``        Metal5 straps 1.6 um every 151.2 um to the
                                 die edge, R270
``hist_chan_grid_m5``            Metal5 straps 1.6 um every 151.2 um, R270
===============================  ==============================================

Every figure is at global routing, after the stage's repairs, with
global-route parasitics, and is an estimate until the partition is extracted.
Each configuration was run once. The placement differs from run to run,
and the matched filter's worst path, which no change touched directly, went
from +0.275 ns in the baseline to -0.091 ns, so a slack difference of a few
tenths of a nanosecond between two runs rests on one run each.

2. Metal5 straps and PDN-0179
=============================

Metal5 is horizontal in this kit and runs parallel to the Metal1 rails. The
grid generator was run alone on the floorplan database with Metal5 strap
pairs at several widths and offsets. Every strap that lay over a rail left
that rail without a via stack to TopMetal1, whatever the rail's net, and
the generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 79.1600) - (1289.2800, 98.5000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The trials are listed in the following table. The rails lie 3.78 um apart,
and each channel covers the rails under one strap pair.

==================================================  ========  ===============
Metal5 straps                                       Channels  Result
==================================================  ========  ===============
5.0 um, VDD and VSS side by side                    58        PDN-0179
1.0 um, each partly over a rail of the other net    32        PDN-0179
1.0 um, each over a rail of its own net             32        PDN-0179
1.0 um over own rails, Metal1 to Metal5 connect     27        PDN-0179
1.0 um, each centred between two rails              0         clean
2.4 um, each centred between two rails              0         clean
==================================================  ========  ===============

A strap of its own net over a rail blocks the rail's stack as well, and a
Metal1 to Metal5 connect along the rail repaired only some of them, so the
rails reach TopMetal1 directly and the Metal5 straps sit between rails. The
Metal5 straps join each TopMetal1 strap that they cross and stop at the SRAMs.

The committed grid also gave 40 warnings of its own, all at one TopMetal1
strap that lay 1.13 um over the east edge of the even bank's ``u_mem1``:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between Metal4 and TopMetal1 at (553.2000, 185.0900) - (554.3300, 189.5000) on VSS

The TopMetal1 offset was moved from 10.00 um to 4.70 um, which keeps every
strap centre at least 4.7 um from an SRAM edge. The grid generator now runs
without a warning, ``check_power_grid`` finds every shape of VDD and VSS
connected, and the place check is clean in every run.

3. Strap size
=============

With 2.4 um straps every 75.6 um, the Metal5 routing resources fell by
5.2%, the wire length rose by 3.2% and the run ended 0.09 ns short of setup
in the matched filter. The global router's overflow sat over the inner
SRAMs in every run, where the straps do not reach, so the straps were made
narrower and twice as far apart. At 1.6 um every 151.2 um, the resources
fall by 1.9%, and the congestion over the SRAMs is that of the baseline
within a few cells.

Extended to the die edge, the 1.6 um straps became supply pins on Metal5,
which the floorplan check rejected:

.. code-block:: text

   FAIL: supply pin VSS on Metal5, TopMetal1 expected
   check_floorplan: 8 failures

The straps of ``hist_chan_grid_m5`` end at the outermost TopMetal1 strap of
their net, and the check is clean.

4. SRAM orientation
===================

At R270, the pin column of ``u_mem1`` runs in the opposite order to that of
``u_mem0``: ``A_DIN[0]`` is at y = 181.98 um on ``u_mem0`` and at 843.45 um on
``u_mem1``. At MXR90 both SRAMs have it at 181.98 um with the pins on the
west edge, as a trial placement on the floorplan database showed. (MYR90
keeps the reversed order and puts the pins on the east edge.)

Both runs with MXR90 raised the overflow over the even bank's inner SRAM,
the turned SRAM itself, and needed more extra iterations of the router. In
both, the worst path ran from ``u_bank_even/m_half`` into a write data input
of the turned SRAM, at +0.082 ns and -0.694 ns. The second path ends
in a 0.41 pF net at a 2.63 ns transition:

.. code-block:: text

   3  0.406  2.628  1.890   9.678 ^ u_bank_even/_1980_/Y (sg13g2_a21oi_2)
   1  0.073  0.470  1.330  11.008 ^ u_bank_even/u_mem1/place4597/X (sg13g2_buf_1)
                           -0.694   slack (VIOLATED)

The orientation showed no gain, so ``u_mem1`` stays at R270 and neither
``macro_place.tcl`` nor the floorplan check changes.

5. Results
==========

The runs are compared in the following table. Iterations are the router's
extra iterations before the overflow cleared, and the overflow columns are
from its congestion reports at iterations 5 and 15. Setup is the slow
corner and hold the fast corner. The bank columns give the worst setup slack
of a path that starts or ends in the even or the odd bank.

===============================  =====  ========  =======  ======  ======  ======  ======  ======
Run                              Iter.  Overflow  Wire     Metal5  Setup   Hold    Even    Odd
                                        5 / 15    (mm)     (%)     (ns)    (ns)    bank    bank
===============================  =====  ========  =======  ======  ======  ======  ======  ======
``hist_chan_grid_base``          15     68 / 1    1,385.6  0.0     0.275   0.122   0.782   0.857
``hist_chan_grid_wide``          16     88 / 1    1,429.5  -5.2    -0.091  0.122   0.281   0.695
``hist_chan_grid_mirror``        26     136 / 31  1,451.3  0.0     0.082   0.101   0.082   1.011
``hist_chan_grid_wide_mirror``   21     127 / 31  1,436.3  -5.2    -0.694  -0.011  -0.694  0.435
``hist_chan_grid_m5``            16     76 / 1    1,400.8  -1.9    0.147   0.109   0.212   0.833
===============================  =====  ========  =======  ======  ======  ======  ======  ======

Every run ended global routing with no overflow. ``hist_chan_grid_narrow``
routed exactly as ``hist_chan_grid_m5`` (the same wire length and slacks)
and differs only in the Metal5 pins. The Metal5 column is the change in
Metal5 routing resources against the baseline (194,101). Standard cells
take 269,596 um2 in the baseline and 273,535 um2 in ``hist_chan_grid_m5``,
and neither has a slew, load or fanout violation.

The worst even bank path of ``hist_chan_grid_m5`` runs from
``u_bank_even/m_select`` through three levels of placed buffers and the
merge logic into ``u_mem0`` ``A_DIN[13]``, at +0.212 ns. Like the paths of
the mirror runs, it ends in a long net to the buffer at the SRAM pin:

.. code-block:: text

   2  0.254  1.655  1.346   8.850 ^ u_bank_even/_2029_/Y (sg13g2_a21oi_2)
   2  0.198  0.637  1.131   9.981 ^ u_bank_even/u_mem0/place4539/X (sg13g2_buf_2)

The same register led the worst even bank path in ``hist_chan_grid_wide``.

6. Static IR drop
=================

``analyze_power_grid`` was run on the globally routed databases of the
baseline, ``hist_chan_grid_wide`` and ``hist_chan_grid_m5`` at the slow
corner, with an activity of 0.2 on every input, the clock at 2, and the
TopMetal1 straps as ideal sources (``-source_type FULL``). The figures in the
following table are estimates, with about 73 mW in all, well above the
workload's, so they are not comparable with sign-off's 0.11%.

===============================  ========  ========
Run                              VDD (%)   VSS (%)
===============================  ========  ========
``hist_chan_grid_base``          1.06      1.14
``hist_chan_grid_wide``          1.15      0.85
``hist_chan_grid_m5``            1.09      1.06
===============================  ========  ========

The worst drop is at dense groups of standard cells, in the even bank
channel or at the west edge of the readout band, and moves with the
placement. The Metal5 straps
do not touch the rails, so they leave it where it was. Each estimate is
within the specification's 2.0% for the partition.

7. Not checked
==============

Nothing was detail-routed, extracted or put through sign-off, so DRC,
antennas after routing, the extracted timing and sign-off's IR drop of the
new grid are open. The top was not rebuilt against the moved TopMetal1
pins. Each configuration was run once, and the slack figures carry the
run-to-run spread noted in section 1.
