.. ===========================================================================
.. signoff_third_pass.rst : rebuild on the partition outline and Metal5 grid
.. ===========================================================================

==============================================================
Third pass: top die from the partition, Metal5 grid, balance
==============================================================

1. Starting point
=================

After the second pass the partition signed off and the top ended SIGNOFF
OPEN on its mutant bar alone (``runs/signoff_second_pass.rst``). A read of
the floorplan, the scripts and the run records against the requirements
then found that the top's die was still derived from the first-estimate
partition (a 131.36 um channel against at most 40 um), that the partition
grid had no Metal5 straps, that the top's own flops were clocked about
0.3 ns after the partition flops, that the stream registers sat near the die
centre, and that the ECO router could take up routed clock nets. The
specification's limits gained a die area goal at each level. Both levels
were rebuilt from the floorplan with the changes below. The RTL stayed as
frozen at commit d218f08.

2. Changes
==========

2.1 Partition grid and orientation
----------------------------------

The partition grid now has Metal5 straps, 1.6 um wide, one VDD and one VSS
strap every 151.2 um, each centred between two Metal1 rails and joined to
the TopMetal1 straps, which stay the supply pins (*Partition grid on
Metal5*). A strap over a rail of either net took away that rail's stacked
via to TopMetal1, which was the cause of PDN-0179. The mirrored SRAM
orientation (MXR90) was tried at global route and kept R270, as it raised
overflow over the turned SRAM and lost setup on its write data.

2.2 Partition ECO
-----------------

The rebuilt partition missed setup by 0.123 ns at sign-off into
``u_bank_even/u_mem0/u_macro/A_DIN[0]``, where the flow's extraction read
+0.448 ns. Placement repair had left the chain buffer ``place4458``
(``sg13g2_buf_8``) 260 um east of its ``a21oi_2`` driver and 520 um off the
way to the SRAM pin:

.. code-block:: text

   1  373.4296    2.4180    1.8013    9.5882 ^ u_bank_even/_2042_/Y (sg13g2_a21oi_2)
   1  132.5677    0.1998    0.9555   10.5437 ^ u_bank_even/u_mem0/place4458/X (sg13g2_buf_8)
                                     -0.1233   slack (VIOLATED)

The ECO now moves a chain buffer that adds more than 100 um of wire onto
the middle of its driver's path, on paths under 1.0 ns of setup slack with
0.30 ns of hold to spare (``flow/common/buffer_detours.tcl``). One buffer
qualified, and the partition signed off with +0.006 ns. The ECO router also
holds the routed double-width clock nets fixed now (section 2.5), which
moved the partition's routing, and the final partition reads +0.011 ns.
The worst path is still a write data path of the even bank, from
``m_select`` through a buffer chain of ``sg13g2_buf_1`` cells and an
``a21oi_2`` that drives 329 fF.

2.3 Top floorplan
-----------------

The die is derived from the partition's own outline: a channel of 20.16 um
between the left and right partitions and a spine of 359.10 um (95 rows),
2,628.32 by 2,110.34 um, 5,546,649 um2 against the goal of 5,591,000 um2
(*Top floorplan on the hardened partition*). ``make top-check`` measures
the channels, the spine and the clock pin distances, and failed on the old
die with eight misses. Each partition clock pin is 258 um from the die
centre. The port registers of the TDC lanes, the encoder, the AXI4-Lite
slave and the stream are held in a strip at each spine edge beside their
pins, and ``make top-port-report`` lists the distance from every port to
its register.

2.4 Top clock balance
---------------------

The clock report now times one corner per session. With both corners
loaded, ``clk_axi`` took the fast corner's latency up to its gate on its
early side at the slow corner, so the AXI branch read 0.35 ns of spread
that it does not have, and the report after the tree failed on 0.741 ns of
skew (0.394 ns one corner per session).

The balance pass on the routed top (*Top clock balance on the routed top*)
measures every top branch and spine SRAM against the partition flops from
the flow's extraction and edits the stages at the branch roots. On the new
floorplan the datapath branch and the point FIFO's clock pins came out
0.13 and 0.17 ns late with no stage to lose, so the pass was given a step
that delays all four partition branches by the same cell ahead of their
branch buffer. It took two rounds, and the partition branches each gained
a delay cell and a buffer. The targets are the partitions' mean flop
arrival, 2.309 ns at the slow corner before the edits and 2.558 ns after,
and every branch then lies on the partition flops' side at the fast corner
or within 0.042 ns of them:

.. code-block:: text

   Balance round1 branch       sinks slow_min slow_mean slow_max  offset fast_min fast_mean fast_max  offset verdict
   Balance round1 axi            276   2.258   2.332   2.466  +0.023   0.993   1.055   1.166  -0.009 ok
   Balance round1 datapath      1248   2.430   2.476   2.527  +0.166   1.078   1.107   1.135  +0.043 off target
   Balance round1 free1          628   2.440   2.460   2.485  +0.151   1.082   1.094   1.113  +0.030 off target
   Balance round1 table           38   2.285   2.300   2.306  -0.009   0.998   1.013   1.020  -0.051 ok
   Balance round1 u_cal_table      1   2.297   2.297   2.297  -0.012   1.007   1.007   1.007  -0.057 ok
   Balance round1 u_point_fifo     2   2.527   2.527   2.528  +0.218   1.130   1.130   1.131  +0.066 off target
   Balance: partition branches get sg13g2_dlygate4sd1_1 each, u_point_fifo at +0.039 ns
   Balance: partition branches get sg13g2_buf_4 each, axi at +0.073 ns
   Balance round3 axi            276   2.549   2.623   2.757  +0.065   1.120   1.182   1.292  +0.016 ok
   Balance round3 datapath      1248   2.517   2.563   2.615  +0.004   1.113   1.141   1.169  -0.025 ok
   Balance round3 free1          628   2.523   2.543   2.567  -0.016   1.122   1.135   1.154  -0.032 ok
   Balance round3 table           38   2.556   2.571   2.577  +0.012   1.115   1.130   1.137  -0.036 ok
   Balance round3 u_cal_table      1   2.567   2.567   2.567  +0.009   1.124   1.124   1.124  -0.042 ok
   Balance round3 u_point_fifo     2   2.614   2.615   2.615  +0.056   1.165   1.165   1.165  -0.001 ok
   Balance: every branch within 0.10 ns of the partition flops after 2 ECO rounds

2.5 ECO routing of clock nets
-----------------------------

The detailed router reads a net's existing wires at the default width, so
its repair iterations ripped up double-width clock nets near any violation,
which left ``clknet_0_clk`` in two pieces in the second pass. The routed
clock nets with a non-default rule are now written as FIXED before ECO
routing and as ROUTED after it (20 nets at the top, 11 in the partition),
and the split net check stays as the guard.

2.6 Top mutants
---------------

The bench now checks that the stream and AXI4-Lite outputs hold while their
valid is low, which caught one more control mutant (17 of 20). The five
survivors of the draw over all modules change no top port, and the tool's
proofs leave them undecided even at ``patience = 12``. Their item stays
open with a ``tool:`` reason, and ``make masking-checks`` stands in (*Top
mutant survivors*).

3. Figures
==========

The figures of the second and third passes are given in the following
table. Sign-off figures come from ``make chan-signoff`` and ``make
top-signoff`` (recorded in ``runs/signoff.csv``), the others from the
project's own checks on the final layouts, read from the hand-off views.

=======================================  ==================  ==================
Figure                                   Second pass         Third pass
=======================================  ==================  ==================
Partition verdict                        PASS                PASS, 30 checks
Partition setup / hold                   +0.333 / +0.051 ns  +0.011 / +0.072 ns
Partition IR drop                        0.11%               0.13%
Top verdict                              OPEN (mutants)      OPEN (mutants)
Top die area                             5,970,176 um2       5,546,649 um2
Top setup / hold                         +0.234 / +0.087 ns  +0.331 / +0.079 ns
Top IR drop                              0.06%               0.09%
Top cell area                            268,413 um2         270,946 um2
Flat setup / hold                        +0.338 / +0.049 ns  +0.018 / +0.037 ns
Flat insertion / skew, slow              2.550 / 0.520 ns    2.826 / 0.546 ns
Partition insertion / skew from its pin  1.518 / 0.263 ns    1.491 / 0.302 ns
Hold buffers, partition / top            1.07% / 3.00%       2.06% / 2.87%
Idle power share                         7.74%               7.94%
Scan shift, ten chains                   pass                pass
Reset four-state simulation              pass                pass
=======================================  ==================  ==================

The flat setup slack is set by the partition's even bank write data path
of section 2.2. The partition's clock spread is 2 ps over its 0.30 ns share
of section 12.2 of the specification, and the flat skew stays within
0.7 ns. Flat and extracted, the top's own flops arrive 0.22 to 0.34 ns
after the partition flops (top flops on ``clk`` 2.628 ns, on ``clk_axi``
2.682 ns, the point FIFO 2.696 ns, the partitions 2.355 to 2.410 ns), where
the balance pass read 0.065 ns at most in the flow's extraction. The flow's
extraction puts the partition clock pins about 0.15 ns later than the flat
extraction, and the pass aims at the middle of the budget (1.29 ns), where
the partition's mean latency is 1.26 ns. Both stand open in
``signoff/pending``.

4. Not checked
==============

The partition was not rebuilt after the balance pass delayed its branches
at the top, and its budget carries no mean latency, so the pass could not
aim at the flat figure. Sign-off's DRC did not check density, and the
stricter copy of the kit's antenna deck was not run on either GDS in this
pass. The partition's clock spread and the flat clock balance stand open.

5. Rebuild from a clean clone
=============================

``make signoff`` on a clean clone of commit 822ff8e rebuilt both levels with
routed DEFs equal byte for byte to the working build's, GDS equal by
``strmcmp``, and every sign-off and own-check figure equal
(*Release 1.0 of the block*, section 4).

