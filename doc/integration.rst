.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=======================================
Histogrammer: integration notes
=======================================

1. Block
========

``hist_top`` is the angle-binned point histogrammer of the lidar SoC, built in
IHP SG13G2 for 115 MHz at the slow corner. It is delivered as one hard block
with four placements of the hardened partition ``hist_chan`` inside it. The
die is 2,628.32 um by 2,110.34 um, as derived in the
specification, section 10.3. The function, the ports and the registers are
given in the specification and in *Histogrammer: ports and registers*.

2. Views
========

The views handed over are listed in the following table. The Makefile builds
them for both levels from a clean checkout. The top's views reference
``hist_chan`` as a cell, so the partition's views are needed with them.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``hist_top``
     - ``hist_chan``
   * - GDS
     - full layout, partitions and SRAMs included
     - full layout, SRAMs included
   * - LEF
     - abstract with pins, obstructions and TopMetal2 supply pins
     - abstract with pins and TopMetal1 supply pins
   * - Liberty
     - timing model at the slow, typical and fast corners
     - timing model at the slow, typical and fast corners
   * - Netlist
     - routed Verilog netlist
     - routed Verilog netlist
   * - SPEF
     - extracted parasitics per corner
     - extracted parasitics per corner
   * - SDC
     - modes ``func`` and ``shift``
     - modes ``func`` and ``shift``

Each Liberty model is written in a session with one corner, from constraints
that leave out the driving cell of the clock port, so its arcs carry the
block's own clock insertion delay and nothing more. For flat timing, read both
netlists, link ``hist_top``, read the top's SPEF, and read the partition's SPEF
once for each of ``u_chan0`` to ``u_chan3``.

3. Clocks and resets
====================

``clk`` is the only clock input, 115 MHz (8.70 ns), on the west edge.
``clk_axi`` (17.40 ns) is derived inside the block by a clock gate whose
enable toggles every cycle, so its edges are edges of ``clk``, and it needs no
clock from the SoC. There are no asynchronous clocks.

The SoC's AXI4-Lite master runs on ``clk`` and takes the phase of ``clk_axi``
from ``s_axil_phase``, which is high in the ``clk`` cycle that ends with a
rising edge of ``clk_axi``. The master either uses ``s_axil_phase`` as the
clock enable of its AXI4-Lite registers or feeds it to a clock gate of its
own on ``clk``. Either way, its registers change only on ``clk_axi`` rising
edges, and the AXI4-Lite signals between the master and the block are timed
on the SoC side as paths of one ``clk_axi`` period. During an AXI reset
``s_axil_phase`` stays low and ``clk_axi`` stops. Both start again in the
first cycle after the release.

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are
active low and may be asserted and released at any time, because each passes
a two-stage synchronizer on ``clk`` inside the block. ``clk`` must therefore
run while a reset is asserted, and each reset must stay low for at least three
``clk`` cycles. Either reset may be applied alone, with the outcome given in
the specification, section 6. After a core reset, ``tdc_ready`` and
``m_axis_tvalid`` stay low until the partitions have swept their SRAMs, so
the SoC must wait for ``tdc_ready`` and not for a fixed time. ``test_mode``
must be tied to 0 in the application, and ``scan_en`` held at 0.

4. Port budgets
===============

The external delays available to the SoC are given in the following table.
They count from the mean clock arrival at the block's port registers. Every
input is assumed to be driven by a ``sg13g2_buf_4`` and every output to drive
20 fF.

==================  =====  ===========  ========  ========  ===================
Group               Edge   Clock        Input     Output    Mode
==================  =====  ===========  ========  ========  ===================
TDC lanes           west   ``clk``      3.5 ns    3.5 ns    ``func``
Encoder             west   ``clk``      3.9 ns              ``func``
Point stream        east   ``clk``      4.3 ns    4.3 ns    ``func``
AXI4-Lite           east   ``clk_axi``  7.8 ns    7.8 ns    ``func``
``s_axil_phase``    east   ``clk``                3.9 ns    ``func``
Scan                west   ``clk``      12.0 ns   12.0 ns   ``shift``, 25 MHz
==================  =====  ===========  ========  ========  ===================

The AXI4-Lite figures are 7.8 ns of the 17.4 ns period of ``clk_axi``, so the
block's outputs are valid at most 9.6 ns after a ``clk_axi`` edge. ``rst_n``,
``rst_axi_n`` and ``test_mode`` carry no budget.

5. Pins
=======

Every top port sits on the west or the east edge, within the 359.10 um height
of the spine and centred on its centre line, 1,055.17 um above the south edge
of the die. The north and south edges have no pins. The spans
are given in the following table.

=====  =====  ===============================================================  =========
Edge   Pins   Ports                                                            Span
=====  =====  ===============================================================  =========
West   114    ``clk``, ``rst_n``, ``rst_axi_n``, ``tdc_*``, ``enc_*``,         203 um
              ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
East   174    ``m_axis_*``, ``s_axil_*``, ``s_axil_phase``                     306 um
=====  =====  ===============================================================  =========

``clk`` is on the spine's centre line. Pins are on Metal3 and Metal5. Within
each span the TDC lanes, the encoder, the AXI4-Lite slave and the point stream
each take a band of their own (specification, section 10.3). The TDC
macro should sit beside the west span, because the TDC lanes have the tightest
input budget.

6. Power
========

The block has one supply, VDD, and its ground, VSS, at 1.20 V nominal. It is
signed off at 1.08 V (slow) and 1.32 V (fast). The supply pins are TopMetal2
horizontal straps over the whole die, VDD and VSS alternating, 10.0 um wide at
a 75.6 um pitch (first estimate). They run to the west and east edges of the
die, where the SoC grid joins them. The block has no ring. The SRAMs' array
supply is joined to VDD inside the block.

The block's static IR-drop limit of 3% per rail counts from its TopMetal2
pins, so the drop in the SoC grid up to them must be budgeted separately. No
SoC routing may cross the block, because the block uses TopMetal1 for signals
and TopMetal2 for power.

7. Scan
=======

The block has full scan in ten chains, ``scan_in[9:0]`` to
``scan_out[9:0]``. Chains 2i and 2i + 1 run through ``u_chan<i>``, and chains
8 and 9 are the top's own. In shift, ``scan_en`` and ``test_mode`` are both 1,
``clk`` runs at 25 MHz, every clock gate is opened by its test enable, and the
reset synchronizers are bypassed, so ``rst_n`` and ``rst_axi_n`` act on the
flops directly. The constraints cover the modes ``func`` and ``shift``. Chain
lengths are given with the views.

8. State of the views
=====================

``make handoff`` collects the views into ``build/handoff``. Both levels are
routed to GDS and repaired by a scripted ECO. The LEF and Liberty of each
level are written one corner per session from its routed database, and the
netlists and SPEF of both levels come from the sign-off extraction.

The design is not signed off. The partition's whole sign-off passes. The
top's passes every check but one: its mutant draw catches 25 of 30 against
26, and the five survivors change nothing that the ports show (listed with
their causes in ``signoff/pending``). Measured figures stand in the README
and in the run records, each with the run that produced it. The clock
targets are met in the flat clock report (insertion 2.550 ns, skew 0.520 ns
at the slow corner, 0.263 ns inside each partition).
