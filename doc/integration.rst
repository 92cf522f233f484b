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
with four placements of the hardened partition ``hist_chan`` inside it, 2 by 2
around a horizontal spine that holds the top logic and its two SRAMs. The
die, the placements and the pins of the current layout are given in section
12, which is generated from the routed top and changes with the floorplan.
The function, the ports and the registers are given in the specification and
in *Histogrammer: ports and registers*.

2. Views
========

``make handoff`` collects the views of both levels into ``build/handoff``,
one folder for each level, after the backend and the sign-off runs of both
levels. It empties the folder first and ends by writing ``MANIFEST.tsv``,
which lists every view with its size and SHA-256 checksum and names the
commit of the checkout and of the layouts. It fails when a view is missing,
or when the hand-off constraints do not reproduce a level's sign-off timing
(section 4.1).
The views are given in the following table, for ``LEVEL`` ``hist_top`` and
``hist_chan``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``LEVEL.gds``
     - full layout, SRAMs (and in the top, the partitions) included
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``LEVEL.v``
     - routed netlist, as sign-off reads it
   * - ``LEVEL_slow_1p08V_125C.spef`` and the typical and fast corners
     - extracted parasitics
   * - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - constraints of the modes ``func`` and ``shift``, as plain SDC
       (section 4.1)
   * - ``hist_chan_budget.tcl``
     - partition clock latency from its clock pin, and its port budgets

The top's views reference ``hist_chan`` as a cell, so the partition's views
are needed with them. Each Liberty model is written in a session with one
corner, from constraints that leave out the driving cell of the clock port,
so its arcs carry the block's own clock insertion and nothing more. For flat
timing, read both netlists, link ``hist_top``, read the partition's SPEF once
for each of ``u_chan0`` to ``u_chan3`` and the top's SPEF last.
``make flat-timing`` does exactly that from these files, and joins the top
nets that cross a partition boundary to the partition's port nets first.

3. Ports and budgets
====================

The external delays available to the SoC are given in the following table.
They count from the mean clock arrival at the block's registers, so the SoC
side of each path must include the block's clock latency of section 10.
Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output to
drive 20 fF. Every minimum delay is 0.

==================  =====  ===========  ========  ========  ===================
Group               Edge   Clock        Input     Output    Mode
==================  =====  ===========  ========  ========  ===================
TDC lanes           west   ``clk``      3.5 ns    3.5 ns    ``func``
Encoder             west   ``clk``      3.9 ns              ``func``
Point stream        east   ``clk``      4.3 ns    4.3 ns    ``func``
AXI4-Lite           east   ``clk_axi``  7.8 ns    7.8 ns    ``func``
``s_axil_phase``    east   ``clk``                3.9 ns    ``func``
Scan                west   ``clk``      4.0 ns    4.0 ns    ``func``, hold only
All ports           both   ``clk``      12.0 ns   12.0 ns   ``shift``, 25 MHz
==================  =====  ===========  ========  ========  ===================

``rst_n`` and ``rst_axi_n`` carry no budget. Each is bounded to one period
from the port to its synchronizer, without a hold check. The partition's own
ports are inside the block and budgeted in its constraints. An input keeps
3.5 ns outside the partition and an output 4.8 ns, which leaves the
partition 4.94 ns from pin to register and 3.64 ns from register to pin.
The minimum delays are 0.10 ns on the inputs and 0 on the outputs. The
derivation is given in the specification, section 10.3, and the budgets are
handed off in ``hist_chan_budget.tcl`` with the partition's clock latency.

4. Clocks and modes
===================

``clk`` is the only clock input, 115 MHz (8.70 ns), on the west edge.
``clk_axi`` (17.40 ns) is derived inside the block by a clock gate whose
enable toggles every cycle, so its edges are edges of ``clk``, and it needs
no clock from the SoC. There are no asynchronous clocks. The modes and the
constraints that carry them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - SDC
     - Clocks and settings
   * - ``func``
     - ``hist_top.sdc``
     - ``clk`` at 8.70 ns and ``clk_axi`` generated at 17.40 ns, ``scan_en``
       and ``test_mode`` held at 0
   * - ``shift``
     - ``hist_top_shift.sdc``
     - ``clk`` at 40.0 ns, ``scan_en`` and ``test_mode`` held at 1, every
       root gate open

Both files set a setup uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns
and derates of 5%, early and late, on cells and nets. They are plain SDC, as
described in section 4.1.

4.1 Hand-off constraints
------------------------

The SDC files of the hand-off are written by ``scripts/handoff_sdc.py`` from
the project's constraints and the final layout of each level, and their
banner names that script. They hold the clocks, the uncertainty, the derates,
the case analysis of the mode, the driving cell and load of the ports, the
port budgets and the exceptions, each exception with its written reason.
They source no file, read no environment variable and call no procedure of
the project, so any timer that reads SDC can use them as delivered. They
also propagate every clock and select on-chip variation, as sign-off does
after it reads the constraints.

The port budgets count from the mean clock arrival at the registers of their
clock. Sign-off finds that arrival in the layout at each corner and takes the
register clock pin nearest to it, which can be a different register at each
corner. The generator finds the same arrivals in one openroad session for
each mode and corner, on the database and parasitics of the level's sign-off
run, and names one pin for all corners with ``-reference_pin``. Where
sign-off takes the same register at every corner, the file names it as it
stands. Otherwise it names a register that arrives within 0.5 ps of the mean
at every corner, or else the register whose distance from the mean is the
same at every corner, in which case that distance is taken from the input
delays and added to the output delays as a named offset. A comment above the
pin gives the mean and the pin's arrival at each corner. The latency of the
block's tree is therefore carried by the pin, and no latency is added to the
budgets by hand.

Sign-off counts recovery, removal and clock gating checks in its setup and
hold slack. These are settings of the timer and not SDC, so a timer must
enable them to reproduce the sign-off slack (in OpenSTA,
``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``).

``make handoff`` times each level from its hand-off views alone, once for
each mode and corner in OpenSTA (``scripts/handoff_sta.py``). The session
reads the netlist, the Liberty of the kit's cells and SRAMs (for the top,
also the partition's Liberty from the hand-off), the SPEF and the generated
SDC, and the result is compared with the level's sign-off run. The check
fails in any of the following cases:

- the worst setup or hold slack of a mode and corner differs from the
  sign-off figure by more than 5 ps, or either figure is missing,
- the timer warns while it reads the SDC, for example of a port that
  matches nothing,
- a port budget is missing or extra, or differs from sign-off's by more than
  5 ps once each is counted from the arrival at its own reference pin,
- any other constraint, as the timer holds it, differs from those that
  sign-off read.

The comparison on the layouts of release 1.4 gave the figures in the
following table, from ``make handoff`` against the whole sign-off runs of
both levels. Every budget came within 1.7 ps of sign-off's in the partition
and 1.1 ps in the top. The ``clk`` pin lies 0.0130 ns after the mean at
every corner in the partition, in both modes. In the top it lies within
0.3 ps of the mean in ``func`` and 0.0165 ns before it in ``shift``. The SDC
takes these distances as named offsets. For ``clk_axi`` sign-off takes
``u_regs/window_addr[7]`` at every corner, 18.5 to 20.1 ps ahead of the
mean, because no AXI register arrives nearer to it, so the SDC names that
pin as it stands.

=========  =====  ===============  ========  ========  ========  ========
Level      Mode   Corner           Setup,    Setup,    Hold,     Hold,
                                   sign-off  hand-off  sign-off  hand-off
=========  =====  ===============  ========  ========  ========  ========
hist_chan  func   slow_1p08V_125C    0.3740    0.3740    0.1632    0.1632
hist_chan  func   typ_1p20V_25C      2.5589    2.5593    0.0760    0.0760
hist_chan  func   fast_1p32V_m40C    2.9604    2.9599    0.0276    0.0276
hist_chan  shift  slow_1p08V_125C   19.9612   19.9608    0.3221    0.3212
hist_chan  shift  typ_1p20V_25C     21.4901   21.4896    0.2188    0.2180
hist_chan  shift  fast_1p32V_m40C   22.3379   22.3385    0.1246    0.1246
hist_top   func   slow_1p08V_125C    0.2937    0.2941    0.2767    0.2767
hist_top   func   typ_1p20V_25C      1.7366    1.7363    0.1539    0.1539
hist_top   func   fast_1p32V_m40C    2.5682    2.5683    0.0676    0.0676
hist_top   shift  slow_1p08V_125C   21.9263   21.9274    0.2768    0.2768
hist_top   shift  typ_1p20V_25C     24.1631   24.1637    0.1539    0.1539
hist_top   shift  fast_1p32V_m40C   25.4714   25.4723    0.0675    0.0675
=========  =====  ===============  ========  ========  ========  ========

Times are in ns.

5. AXI4-Lite and s_axil_phase
=============================

The SoC's AXI4-Lite master runs on ``clk`` and takes the phase of
``clk_axi`` from ``s_axil_phase``, which is high in the ``clk`` cycle that
ends with a rising edge of ``clk_axi``. The master either uses
``s_axil_phase`` as the clock enable of its AXI4-Lite registers or feeds it to
a clock gate of its own on ``clk``. Either way, its registers change only on
``clk_axi`` rising edges, and the AXI4-Lite signals between the master and
the block are timed on the SoC side as paths of one ``clk_axi`` period. The
block's AXI4-Lite outputs are valid at most 9.6 ns after the mean clock
arrival at its registers, which leaves the master 7.8 ns of the 17.4 ns
period, and the master's outputs may take up to 7.8 ns to reach the block's
inputs. ``s_axil_phase`` is a ``clk`` register output that leaves the master
3.9 ns of the 8.70 ns period. During an AXI
reset ``s_axil_phase`` stays low and ``clk_axi`` stops. Both start again in
the first cycle after the release.

6. Resets
=========

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are
active low and may be asserted and released at any time and in any order,
because each passes a two-stage synchronizer on ``clk`` inside the block.
``clk`` must run while a reset is asserted, and each reset must stay low for
at least three ``clk`` cycles. At power-up both are held low until ``clk``
runs and then released. Either reset may later be applied alone, with the
outcome given in the specification, section 6. The AXI port accepts nothing
during an AXI reset and answers from the first cycle after its release.
During a core reset it keeps working, core registers read their reset
values, and window accesses and writes to ``CONTROL`` get SLVERR. After a
core reset, ``tdc_ready`` and ``m_axis_tvalid`` stay low until the
partitions have swept their SRAMs, so the SoC must wait for ``tdc_ready``
and not for a fixed time.

7. Scan and test mode
=====================

The block has full scan in ten chains, ``scan_in[9:0]`` to
``scan_out[9:0]``. Chains 2i and 2i + 1 run through ``u_chan<i>``, and chains
8 and 9 are the top's own. In shift, ``scan_en`` and ``test_mode`` are both 1,
``clk`` runs at 25 MHz, every clock gate is opened by its test enable, and the
reset synchronizers are bypassed, so ``rst_n`` and ``rst_axi_n`` act on the
flops directly and must be held inactive by the tester while it shifts.
``test_mode`` also holds every SRAM disabled, so scan capture never writes a
memory. ``make scan-shift-top`` shifts a pattern through all ten chains of the
routed netlist and prints each chain's length. In the application
``test_mode`` must be tied to 0 and ``scan_en`` held at 0.

8. Power
========

The block has one supply, VDD, and its ground, VSS, at 1.20 V nominal. It is
signed off at 1.08 V (slow) and 1.32 V (fast). The supply pins are TopMetal2
horizontal straps over the whole die width, VDD and VSS alternating, which
the SoC grid joins at the west and east edges, and the ends of one TopMetal1
strap of each net at the north and south edges. Their widths, pitch and
count are given in section 12.3. The block has no ring, and the SRAMs' array
supply is joined to VDD inside the block.

The specification's static IR-drop limit of 3% per rail is shared between the
levels, because a cell in a partition sees the drops of both grids in series:
2.0% (21.6 mV at 1.08 V) inside a partition and 1.0% (10.8 mV) in the top,
counted from the block's TopMetal2 pins. The drop in the SoC grid up to those
pins must be budgeted by the SoC on top of the 3%. The sign-off runs of
release 1.4 (``make chan-signoff``, ``make top-signoff``) read at most
0.098417% (1.18 mV) in the partition and 0.10483% (1.26 mV) in the top,
both on VDD.

9. Floorplan and keep-outs
==========================

No SoC routing may cross the block, because the block uses TopMetal1 for
signals and TopMetal2 for power. All signal pins sit on the west and east
edges, within the height of the spine, and the north and south edges have
none (section 12.2). Within each span the TDC lanes, the encoder, the
AXI4-Lite slave and the point stream each take a band of their own, beside
the strip that holds their port registers. Inside the block the channels between the partitions
hold no cells and carry no signal; the specification allows at most 40 um.
Each SRAM has a 10 um halo on its pin side and, in the spine, 5 um on its
other sides.

The TDC macro should sit beside the west pin span, because the TDC lanes have
the tightest budget of the block's inputs: 3.5 ns of the 8.70 ns period for
the TDC's clock to output and its wire to the pin. The TDC's launch clock
must be balanced with the block's register clock, which arrives the block's
latency of section 10 after ``clk`` at the port, or the SoC must count that
latency against the TDC's launch. The TDC's outputs must not change before
that arrival, since the minimum input delay is 0. The block's registers
behind the TDC lanes are repaired to 0.15 ns of hold at that minimum, timed
flat.

10. Clock port
==============

``clk`` is on the west edge on the spine's centre line. The port drives a
single ``sg13g2_buf_8`` (``clock_input``) in the first rows inside the
edge, less than 20 um from the port, so the SoC's clock driver sees one
buffer input and a few um of wire, about 10 fF in all, whatever the tree
behind it. The top's clock report fails if the port drives anything else or
the buffer stands further away. The constraints and the views assume that an
``sg13g2_buf_4`` drives the port, and the SoC's clock driver must be at least
as strong. The load of the port and the shortest and longest clock paths
inside the block are given in section 12.4 for each corner, from the block's
Liberty model. Measured flat from the port (``make clock-distribution``),
the block's registers and SRAMs are clocked 2.35 to 2.68 ns after ``clk`` at
the slow corner and 1.01 to 1.23 ns at the fast corner, as given in
*Histogrammer: clock distribution*, section 7.3.

The timing model writer takes the clock tree paths of a clock port from the
clock defined on that port alone, so it leaves out the registers of the
generated ``clk_axi``, and for a sink inside a partition it writes the path
to the partition's clock pin without the partition's own tree. On release
1.4 it wrote a longest path of 1.357 ns at the slow corner, shorter than the
shortest (2.254 ns), in ``make handoff``. The hand-off therefore writes both
paths of ``clk`` in each delivered top view (rise and fall) from flat timing
of both levels' hand-off netlists and SPEF, with an ``sg13g2_buf_4`` driving
the port, and fails when a view differs from flat timing by more than
0.02 ns (``scripts/handoff_clock_paths.py``). In the delivered views of
release 1.4 every path matches flat timing within 0.1 ps.

11. State of the views
======================

Both levels are routed to GDS and repaired by a scripted ECO. The LEF and
Liberty of each level are written one corner per session from its routed
database, the netlists and SPEF of both levels come from the sign-off
extraction, and the SDC is written for the hand-off (section 4.1). The top's
Liberty clock tree paths are then written from flat timing (section 10). The
views are those of release 1.4 (*Release 1.4*, section 3). Both levels were
laid out from the sources, in which ECO 1 (``STATUS`` bit 6) is part of the
RTL, by ``make chan-place chan-backend`` and ``make top-place top-backend``.
The partition's sign-off run ends SIGNOFF PASS. The top's ends SIGNOFF OPEN,
because its mutant check caught 25 of 30 mutants against 26 needed. That
item stays listed in ``signoff/pending`` as a fault of the command, and the
top's other 29 checks pass. No spare cell is used in either routed layout,
so the top's 160 spare cells and the partition's 200 stay free for later
metal-only ECOs (specification, section 10.4), found with
``get_cells spare_*``.

12. Figures
===========

.. include:: figures/integration.inc
