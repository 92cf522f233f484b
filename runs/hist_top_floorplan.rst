.. ===========================================================================
.. hist_top_floorplan.rst : top die from the hardened partition outline
.. ===========================================================================

=====================================================
Top floorplan: die, channel, spine and port registers
=====================================================

1. Runs
=======

The top die had been derived from the first-estimate partition outline of
1,349.76 x 899.64 um. The hardened partition is 1,294.08 x 865.62 um, and with
each copy in a die corner the channel between left and right grew to
131.36 um and the spine to 428.04 um. The die was 5,970,181 um2 against the
specification's 5,591,000 um2. Both levels ran on the partition's own views
and GDS.

Four runs decided the change, all with ``TOP_CORES=4``: ``make top-place`` on
the unchanged checkout (old die), ``make top-place`` on the new floorplan, and
``make top-cts top-grt`` on it. Detailed routing was not run. The placed top
is shown in ``hist_top_place.png``: partitions in light grey, SRAMs in dark
grey, merger in green, register file in mid grey and the lanes and tracker at
the west edge.

2. Floorplan check on the old die
=================================

``check_floorplan.py`` now also takes the placed top, and ``make top-check``
runs it (``top-place`` runs it last). CI stops at the top's synthesis, so the
check runs with ``top-place`` and not in ``make ci``. It measures the channel
between every pair of partitions side by side and the spine between every
pair above each other. On the old die it failed with 8 failures and exit 2:

.. code-block:: text

   channel u_chan0 to u_chan1: 131.36 um
   FAIL: channel u_chan0 to u_chan1 is 131.36 um, outside (20.0, 40.0) um
   FAIL: spine u_chan0 to u_chan2 is 428.04 um, 360 um expected within one row
   FAIL: spine u_chan1 to u_chan3 is 428.04 um, 360 um expected within one row
   FAIL: channel u_chan2 to u_chan3 is 131.36 um, outside (20.0, 40.0) um
   FAIL: u_chan0 clock pin is 321.75 um from the die centre, over 300 um
   (and the same for u_chan1 to u_chan3)
   check_floorplan: 8 failures

Its first version also failed on the supply pins of the channel straps, which
reach the die edge on TopMetal1. These are part of the grid, so TopMetal1 is
now accepted for supply pins beside TopMetal2.

3. New die
==========

The die is derived from the partition outline with a 20.16 um channel (42
sites, the narrowest on the site grid that holds the two channel straps 4 um
clear of each partition) and a 359.10 um spine (95 rows). The partitions are
placed from the die centre, against the channel and the spine.

The first place run on the new die failed the place check on VDD:

.. code-block:: text

   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL: check_power_grid VDD: PSM-0069

A spine TopMetal1 strap of VSS (x = 1,313.28 to 1,317.28 um) fell inside the
channel, and pdngen dropped the VDD channel strap beside it, so the spine grid
lost its VDD path to the TopMetal2 straps. The spine straps' offset moved from
20.00 um to 38.90 um, half their interleave, which puts the channel midway
between two spine straps. Both channel straps then ran the full die height
and the place check was clean.

4. Port registers
=================

``make top-port-report`` lists the Manhattan distance from every top port to
its first or last register, behind buffers and inverters and at most two
logic cells, and flags those over 100 um. On the old die 283 of 287 ports
were over, ``m_axis_tready`` 1,241 um from ``point_sent`` and ``m_axis_tvalid``
1,009 um from its register.

The registers are now held in a strip at each edge of the spine (60 um deep
in the west, 90 um in the east) from the placement without pins, and each
group's pins stand in a band of their own. Five other forms were tried on
the way, as listed in the following table.

==========================================  ======================================================
Form                                        Result
==========================================  ======================================================
Strips created after pin placement          161 ports over 100 um: the pins stayed where the
                                            registers had been before
Strips from the first placement, pins in    129 ports over, stream registers up to 225 um above
one span per edge                           their pins, towards the merger
One strip per group or per 50 um slice      ``[CRITICAL RSZ-2008] buffering pin
                                            u_clock_reset/u_core_reset/_10_/Y: wire step options
                                            empty`` at the first timing step, with the small
                                            strips unspread
Slices with the timing steps at 45% and     ``[ERROR GPL-0305] RePlAce diverged``, two slices
20%                                         stuck at 55% overflow
East strip 80 um deep                       55 ports over, but the ``m_axis_tready`` paths at
                                            -0.62 ns at placement
==========================================  ======================================================

The port distances before and after are given in the following table, with
the worst port of each group.

==========  =====  =============  ===========  =============  ===========
Group       Ports  Over, old die  Worst, old   Over, new      Worst, new
==========  =====  =============  ===========  =============  ===========
TDC lanes   72     72             1,141 um     10             130 um
Encoder     17     17             395 um       1              105 um
Stream      67     67             1,241 um     6              109 um
AXI4-Lite   107    103            1,960 um     32             1,012 um
Resets      2      2              896 um       2              976 um
Scan        22     22             2,600 um     20             2,796 um
All         287    283                         71
==========  =====  =============  ===========  =============  ===========

``m_axis_tvalid`` is now 84 um from its register, ``m_axis_tlast`` 41 um and
``m_axis_tready`` 80 um from ``point_sent``. The AXI4-Lite worst is
``s_axil_phase``, the ``clk_axi`` toggle, which stays beside the ``clk_axi``
gate at the centre. The other AXI4-Lite ports over 100 um are read data and
window write registers at 100 to 205 um. The resets enter synchronizers at
the centre of their reset trees, ``scan_en`` and ``test_mode`` reach every
scan flop, and scan chains 0 to 7 start and end at the partition pin spans,
so these groups were left out by design.

5. Figures
==========

The figures before and after are given in the following table. Placement
timing is the slow corner with placement parasitics and ideal clocks. Global
route timing is the slow corner with the flow's extraction on the built tree,
with the port budgets counted from the mean clock arrival.

===========================================  ===================  ===================
Figure                                       Old die              New die
===========================================  ===================  ===================
Die                                          2,739.52 x 2,179.28  2,628.32 x 2,110.34
Die area                                     5,970,181 um2        5,546,649 um2
Channel                                      131.36 um            20.16 um
Spine                                        428.04 um            359.10 um
Partition clock pin from die centre          454 um wire,         364 um wire,
                                             322 um straight      258 um straight
Pin span far end from die centre             441 um               375 um
Spine rows and utilization                   913,641 um2, 26.0%   689,900 um2, 34.8%
Floorplan check                              8 failures           clean
Place: worst setup, slow                     +0.45 ns             +0.49 ns
Place: worst hold, slow, ideal clocks        -0.31 ns             -0.32 ns
Global placement final overflow              0.098                0.117, reverted
CTS: worst setup and hold, flow              not run              +0.253 ns, +0.120 ns
Global route: worst setup, slow              not run              +0.08 ns
Global route: worst hold, slow               not run              +0.32 ns
Global route overflow                        not run              0 on every layer
===========================================  ===================  ===================

The worst setup path at global route runs from ``m_axis_tready`` through the
merger's pop logic to ``queue_tail[36]``. Global routing used 35% of Metal2,
41% of Metal3, 12% of Metal4, 28% of Metal5 and 1% of TopMetal1:

.. code-block:: text

   Total           700749        175999           25.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1576980 um

The clock report after CTS read 2.448 ns insertion and 0.546 ns skew at the
slow corner, with placement estimates.

6. Open
=======

The far end of each partition pin span stays 375 um from the die centre,
because the hardened partition's span reaches 319 um from its corner. Global
placement on the new floorplan diverged near its end (``GPL-0324``) and kept
its snapshot at 0.117 overflow. Fast-corner hold at global route, detailed
routing, extraction and sign-off were not run on the new die. The
specification's die area goal is met by the outline (5,546,649 um2), but the
sign-off command has not yet measured it.
