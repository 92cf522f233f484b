.. ===========================================================================
.. grade125_closure.rst : closure of the 125 MHz grade
.. ===========================================================================

=====================================================
125 MHz grade closure
=====================================================

1. Placement at 8.00 ns
=======================

Both levels of the grade were first built through placement from release
1.2's sources (ECO 1's patched copy) with the grade's constraints and
synthesis at 8,000 ps. The top was placed on release 1.2's partition views,
since the grade's did not exist yet, so its figures in this section are
trial figures. Placed timing uses ideal clocks and placement parasitics at
the slow corner.

======================================  ==========  ==========  ==================================
Level and stage                         WNS         TNS         Worst endpoint
======================================  ==========  ==========  ==================================
Partition, placed                       -0.857 ns   -3.08 ns    ``u_filter/product_even[86]``
Partition, after the tree and repair    +0.159 ns   0           flow's two-corner session
Top, placed                             -1.127 ns   -56.69 ns   ``u_merger/m_axis_tdata[3]``
Top, placed, repaired in a trial        +0.030 ns   0           ``u_merger/m_axis_tdata[2]``
Top, after the tree and repair          -0.685 ns   -62.64 ns   ``u_merger/queue_count[1]``
======================================  ==========  ==========  ==================================

The partition's placed misses were five filter product bits, behind a
``sg13g2_nand2_1`` (0.83 ns) and an ``sg13g2_a21oi_1`` (0.99 ns) that drove
long wires. The clock step's repair resized twelve cells and closed them,
so the partition needed no change of logic.

Every failing endpoint of the top was fed by ``m_axis_tready``. The trial
repair on the placed database (``repair_timing`` with no margin, the
database left unwritten) reached +0.030 ns with ideal clocks. After the
tree, the register that the port budget refers to (a TDC lane register,
the nearest to the mean arrival) is timed late and the merger's registers
early, which cost 0.32 ns:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_merger/queue_tail[63]$_DFFE_PN0P_
                            2.807    2.807   clock network delay (propagated)
                            4.300    7.107 ^ input external delay
     ...
     2    0.010    0.177    0.216    9.258 ^ u_merger/_2254_/Y (sg13g2_xnor2_1)
     ...
                            2.485   10.485   clock network delay (propagated)
                           -0.356    9.869   library setup time
                                    -0.487   slack (VIOLATED)

The path ran from the port through ``out_free``, the pop decision, the
queue count arithmetic and the tail register's enable to its 64 muxes: 3.2
ns of logic against 2.8 ns. The flow's repair after the tree stopped at
-0.48 ns on ``u_regs/s_axil_rdata[6]``, ECO 1's ``STATUS`` read path from the
same port, which the flow's two-corner session times about 0.5 ns short:
in a session with the slow corner alone that path had +0.143 ns.

2. Change of the merger
=======================

Since placement, sizing and buffering left the port paths short, the
merger's decisions were formed for both values of the port, which then
selects last (*Angle-binned point histogrammer: specification*, section
15.4, ``eco/grade125/rtl.patch``). ``make grade-equiv`` proves the merger
equal to release 1.2's in all 722 outputs and next states, and a copy whose
stalled side uses ``out_valid`` for ``!out_valid`` leaves 16 points
unproven. The unchanged bench passes on it with 4.0 photons per cycle and
a close latency of 542 cycles.

A second trial of the top on the changed RTL, again on release 1.2's
partition views, gave the figures in the following table.

======================================  ============  ============
Stage                                   Release RTL   Changed RTL
======================================  ============  ============
Placed, ideal clocks                    -1.127 ns     +0.045 ns
After the tree, slow corner alone       -0.685 ns     -0.317 ns
TNS after the tree                      -62.64 ns     -7.36 ns
======================================  ============  ============

The worst path after the tree then ran from the port through three input
buffers and a ``sg13g2_buf_1`` to the select, and through the fan-out of the
pop decision to ``queue_head``. The flow's repair had again stopped on the
``STATUS`` read path, which it reads short, so the grade's top repairs to a
setup margin of 0.30 ns instead of 0.10 ns.

3. Partition, first routing
===========================

The partition went through the clock tree, global and detailed routing,
the late-leaf pass and its ECO (``make chan-backend``, six threads). Its
routed timing before the ECO was far worse than release 1.1's, as given in
the following table (flow's extraction, slow corner).

================================  ==============  ==============
Stage                             Release 1.1     Grade
================================  ==============  ==============
After the tree and repair         n/a             +0.159 ns
Global route, after repair        n/a             -0.916 ns
Routed, before the ECO            +0.323 ns       -1.623 ns
After the ECO's repair            n/a             -0.048 ns
Nets that the ECO routed again    227             740
================================  ==============  ==============

The worst routed path ran from the bank's ``m_select`` register to its
write register through an ``sg13g2_nand3_1`` that drove 166 fF with a
2.25 ns transition. The flow's routing setup moves 179 SRAM input drivers
beside their pins, up to 809 um, as it did in release 1.1 (838 um), so the
gates ahead of them drive long wires, and at 8.00 ns the paths through them
have no slack to spare. The ECO then sized 72 and buffered 83 slow drivers,
buffered 19 SRAM outputs and 12 long nets, added 60 hold buffers and moved
7 buffers onto their drivers' paths, the longest detour 834 um.

Its detailed routing of 740 nets did not converge, as shown below. After
its 13th pass it kept 72 violations (32 Metal2 shorts, 19 Metal2 spacing,
14 Metal5 shorts) for three more passes of five minutes each, and the run
was stopped after 100 minutes, with no layout written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8054.
   [INFO DRT-0199]   Number of violations = 3653.
   [INFO DRT-0199]   Number of violations = 3126.
   [INFO DRT-0199]   Number of violations = 1394.
   ...
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 72.

The ECO's routing holds the routed clock nets with a non-default rule
fixed, so that the router cannot break the trunk, and a fixed wire is never
ripped up around a violation. The ECO's routing therefore now stops after
20 passes in the grade (``ECO_ROUTE_END_ITERATION``), takes up every net
that the router's report names, held clock nets too, and routes them again,
for at most two rounds; the split-net check that follows routes again any
net left in pieces. The grade's partition ECO runs on twelve threads
(``CHAN_ECO_CORES``). Release 1.2's ECOs end their first routing with no
violation, so the new rounds do nothing there.

4. Bank cells outside their channel
===================================

The partition was built again from its placement on a new machine, with
the same settings, and its global route gave the same -0.916 ns. The paths
were then read at each stage. With placement estimates after the tree, the
write data paths into the bank SRAMs' ``A_DIN`` had +1.50 ns, and at global
route -0.89 ns. The worst of them ran from the bank's read-modify-write
logic in the bank's channel to a buffer 256 um east of it, on the far side
of the bank's inner SRAM, and back across the SRAM to a pin 30 um from the
logic:

.. code-block:: text

   u_bank_even/_1990_/Y                       7.314  (307,662)  channel
   u_bank_even/u_mem1/place4525/X  buf_2      7.879  (564,620)  east of the SRAM
   u_bank_even/u_mem1/wire6433/X   buf_1      8.237  (321,446)  channel
   u_bank_even/u_mem1/u_macro/A_DIN[16]       8.237

Placement repair names its buffers after the bank but adds them to no
placement group, so global placement kept them out of the bank's exclusive
region, and legalization took those that stood over an SRAM to the nearest
free row. After legalization 96 cells of the even bank and 4 of the odd
bank stood outside their channels. Routed over the inner SRAM, where only
Metal5 is free, or round it, their nets took the routed write paths 2.4 ns
past their placement estimates, and the ``sram_drivers.tcl`` step, which
moves each SRAM input buffer beside its pin, then left the gate ahead of it
driving the same crossing.

The grade now moves every bank cell that stands outside its bank's channel
to the mean of its nets' centres, held inside the channel, before
legalization (``CHAN_BANK_STRAYS``, ``flow/hist_chan/region_release.tcl``).
Release 1.2 does not set it. The figures before and after are given in the
following table (slow corner; the flow's estimates at each stage).

==========================================  ================  ================
Figure                                      First build       Strays moved
==========================================  ================  ================
Cells moved into their channel              0                 1,697
Bank cells outside their channel, placed    100               1
Wire length after legalization (HPWL)       973,897 um        937,700 um
Placed, ideal clocks, WNS                   -0.857 ns         -0.878 ns
After the tree and repair, WNS              +0.159 ns         +0.170 ns
Drivers across SRAMs made double strength   253               185
Global route, after repair, WNS             -0.916 ns         -0.086 ns
Global route, after repair, TNS             -10.15 ns         -0.09 ns
==========================================  ================  ================

The placed misses are the same five filter products of section 1, which
the repair after the tree closes by sizing. The paths left at global route
were the reset's recovery into the odd bank's registers, whose buffers
cross the odd bank's inner SRAM from the readout band, and the read-modify-
write loop of the even bank, where cells that repair resized were moved up
to 190 um by the legalization that follows it.

5. Parasitic corners of the partition's ECO
===========================================

With the bank cells in their channels, the partition routed with no
violation. Its routed timing before the ECO, and after the ECO as it
then stood, are given in the following table, in the ECO's own session
and in the sign-off command's ``slack`` check on the same database.

=================================  ==============  ==============
Routed partition, slow corner      ECO's session   Sign-off
=================================  ==============  ==============
Before the ECO, setup WNS          -0.212 ns       -0.687 ns
Before the ECO, recovery WNS       n/a             -0.303 ns
Before the ECO, hold WNS (fast)    -0.002 ns       +0.002 ns
After the ECO, setup WNS           -0.690 ns       -1.121 ns
After the ECO, setup TNS           n/a             -31.95 ns
After the ECO, hold WNS (fast)     +0.075 ns       +0.070 ns
=================================  ==============  ==============

The worst path, from the even bank's ``m_half`` register to
``write1_data[6]``, was timed in both sessions with both SDC files: the
SDC made no difference, and the SPEF made all of it (0.475 ns). The SPEF
files of sign-off and of the ECO's extraction hold the same values, but
sign-off's carries ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF``
at the fast one: it extracts the slow corner with maximum RC and the fast
one with minimum RC. The ECO read one nominal SPEF for both corners, so it
repaired the slow corner against 12% less wire capacitance than sign-off
counts, and, on the 438 nets that it then routed again, made the worst path
0.43 ns worse in sign-off while reading it as met.

The grade's ECO, its late-leaf pass and the top's clock balance now read
their extraction at each corner with sign-off's factor (``ECO_RC_SCALE``,
``eco/eco_spef.tcl``), and the partition's timing views are written from
the routed SPEF with the same factor at each corner
(``CHAN_VIEWS_RC_SCALE``). Release 1.2 sets neither.

The rest of the worst path shows what the ECO has to mend:

.. code-block:: text

   u_bank_even/m_half$_DFF_PN0_/Q    sdfrbpq_1        0.430   1.738
   u_bank_even/hold6693/X            dlygate4sd3_1    0.685   2.423
   u_bank_even/place5565/X           buf_1            0.297   2.721
   u_bank_even/place5564/X           buf_1            0.406   3.127
   u_bank_even/place5562/X           buf_1            0.646   3.773
   ...
   u_bank_even/_1635_/Y              nand4_1          0.747   7.522
   ...
   u_bank_even/write1_data[6]$_DFF_PN0_/D                     9.797
                                                    slack   -1.121

The hold repair at global route put a 0.69 ns delay cell on the register's
output, ahead of the three single-strength placement buffers that fan it
out to the read-modify-write logic, as the flow had done on ``pt_ready`` in
release 1.1.

6. Partition with sign-off's RC corners
=======================================

The partition was then built again from its floorplan with the RC corners
of section 5 in the flow's estimates as well (``LAYER_PARASITICS_FILE``,
``flow/common/rc_corners.tcl``), so that the repairs after the tree and at
global route, and the hold repair that had put the delay cell on
``m_half``, see the slow corner's wires as sign-off does. Its figures at
each stage are given in the following table against the build of section
5, in which the flow's estimates were nominal.

=======================================  ================  ================
Stage, slow corner                       Section 5         RC corners
=======================================  ================  ================
Placed, ideal clocks, WNS                -0.878 ns         -0.969 ns
After the tree and repair, WNS           +0.170 ns         -0.034 ns
Global route, after repair, WNS          -0.086 ns         -0.133 ns
Global route, after repair, TNS          -0.09 ns          -0.28 ns
Largest move of the last legalization    192 um            11 um
Routed, before the ECO, sign-off setup   -0.687 ns         +0.102 ns
Routed, before the ECO, sign-off hold    +0.002 ns         -0.021 ns
After the ECO, the ECO's own setup       -1.124 ns         +0.121 ns
After the ECO, the ECO's own hold        +0.072 ns         +0.075 ns
=======================================  ================  ================

Each stage's figure in the right column is read with 12% more wire
capacitance at the slow corner, so the placed and global-route figures
read worse while the routed ones are better: the repairs now spend their
margin where sign-off finds the paths. The ECO had only two hold misses at
SRAM data inputs and the paths within 0.1 ns to mend, and its 417 rerouted
nets routed with no violation in the first routing, so the fix-up of
section 3 had nothing to take up.
The placed misses are again the filter products of section 1, closed by
sizing after the tree. ``runs/hist_chan_125_layout.png`` pictures this
partition (``make GRADE=125 chan-image``).

7. Top, first build
===================

The grade's top was built on the partition of section 6 (its views and
budget), with the merger change of section 2, the RC corners of section 6
and the top's margins. Its figures are given in the following table (slow
corner; the placed and global-route figures from single-corner sessions
with nominal RC, ``make GRADE=125 top-place-timing`` and
``top-grt-timing``).

====================================  ==============  ====================================
Stage                                 WNS             Worst endpoint
====================================  ==============  ====================================
Placed, ideal clocks                  -0.12 ns        ``u_merger/m_axis_tdata[38]``
After the tree and repair             -0.026 ns       flow's two-corner session
Global route                          +0.21 ns        single-corner session
Routed, after the clock balance       -0.556 ns       the ECO's two-corner session
After the ECO                         -0.103 ns       the ECO's two-corner session
Sign-off, ``slack``                   -0.105 ns       ``u_merger/m_axis_tdata[58]``, alone
====================================  ==============  ====================================

At placement the ``clk_axi`` paths into the read data registers had at
least +1.93 ns, but for bit 6 (+0.12 ns), ECO 1's ``STATUS`` path from
``m_axis_tready``. The read data registers stand at the east edge beside
their ports (x = 2,526 to 2,588 um on a die 2,628 um wide) and the read
decode near the die centre, as in release 1.2: the D nets are 707 to
1,286 um long (mean 1,007 um), each driven by a placement buffer. With 16
ns of ``clk_axi`` and that slack, they were kept as they are.

Sign-off of this layout (``--record``, stopped once ``frozen`` had failed)
passed every check that had ended but two. ``slack`` missed by 0.105 ns at
one endpoint, from ``m_axis_tready`` through the select, four buffers and
an ``sg13g2_o21ai_1`` that drove 50 fF with a 0.78 ns transition.
``frozen`` failed on pins and pin order: 258 ports stood at other positions
on the same edges than in release 1.2's top, and 265 changed their order,
since the top's pin bands leave the positions inside each band to the pin
placer, which follows the placement. The grade now places every signal
port at release 1.2's shape (``constraints/hist_top_125_pins.tcl``, written
by ``scripts/pin_copy.tcl`` from release 1.2's routed top), and the
placement of the new build has all 288 equal to release 1.2's. The top was
then built again. ``runs/hist_top_125_layout.png`` (``make GRADE=125
top-layout-image``) now pictures the final top of release 1.4, not this
build.

8. Top, second build
====================

The top was built again with release 1.2's port shapes (section 7). Its
figures up to global route are given in the following table against the
first build's (slow corner; placed and global-route figures from
single-corner sessions with nominal RC, the tree's from the flow's
two-corner session).

===============================  ==============  ==============
Stage                            First build     Second build
===============================  ==============  ==============
Placed, ideal clocks, WNS        -0.12 ns        -0.13 ns
Placed, TNS                      -0.27 ns        -0.23 ns
After the tree and repair, WNS   -0.026 ns       -0.245 ns
Global route, WNS                +0.21 ns        +0.35 ns
Signal ports equal to 1.2's      30 of 288       288 of 288
===============================  ==============  ==============

The second build routed with no violation. After its clock balance, the
ECO's two-corner session read -0.342 ns of setup at the slow corner (a
session that reads the ``STATUS`` path from ``m_axis_tready`` short,
section 2) and +0.030 ns of hold at the fast one, with 8 slew and 3 load
misses. Its ECO and sign-off were not finished for this release
(``runs/release_1.3.rst``, section 6).
