.. ===========================================================================
.. hold_closure.rst : hold repair by level, margins and cost
.. ===========================================================================

=====================================
Histogrammer: hold closure
=====================================

1. Where hold is drawn
======================

Hold is timed at the fast corner with a hold uncertainty of 0.05 ns and 5%
derates, in both modes, at each level alone and flat. The paths that need
delay added fall into the classes below, each of which has its own cause.

* Into SRAM inputs. The SRAMs sample their address and data well after
  their clock edge, so these inputs need 0.31 to 0.40 ns of hold at the fast
  corner (specification, section 9.4), against about 0.14 ns of clock to
  output from a flop. They draw most of the partition's hold cells.
* From SRAM outputs. Every read is registered at once, but the SRAM's clock
  to output is long, so these paths seldom need delay.
* Across the partition boundary. Top flops, partition port registers and
  SRAMs sit at different clock latencies. Each partition input and output is
  registered at the edge, and the partition's constraints give its ports a
  minimum delay of 0.10 ns, so the partition repairs its own side.
* Behind input ports. The input budgets count from the mean clock arrival
  of all registers, and the TDC lane registers are clocked after that mean,
  so a zero minimum input delay leaves them short of hold.
* Reset synchronizers. In the shift mode ``test_mode`` bypasses the
  synchronizers, and each reset port is timed into the first stage of its
  synchronizer as data.
* Scan paths. The chains are stitched in placement order, so most scan
  connections are short nets from one flop's output to the next flop's scan
  input.

2. Repair and margins
=====================

Hold is repaired twice at each level: by the flow after the tree is built and
at global route, at both corners, and by the level's ECO on the routed and
extracted database. The margins are given in section 5.2 and are set for the
following reasons.

* The flow repairs to 0.12 ns. Sign-off extracts the slow corner with about
  12% more capacitance than the flow, and the first routed partition,
  repaired to zero margin, missed hold at the SRAM inputs by 0.08 ns.
  Margins of 0.15 ns and more stopped global routing in the repair after
  antenna insertion (GRT-0232). The top read +0.06 ns at global route and
  -0.06 ns extracted at a margin of 0.08 ns.
* The ECOs repair to 0.05 ns. On the routed partition the flow's extraction
  read hold 0.04 ns worse than sign-off at the slow corner and 0.01 ns worse
  at the fast corner, so a small margin is enough there. No hold buffer may
  take a path below 0.50 ns of setup slack.
* Register inputs behind the top's input ports are repaired to 0.15 ns.
  Flat timing counts an input's budget from the mean clock arrival of every
  register, the partitions' included, which at the fast corner lies 0.20 ns
  ahead of the TDC lane registers, and flat hold on ``tdc_stamp`` read
  -0.035 ns where the top alone read +0.035 ns.
* The top's ECO gives each reset synchronizer's first stage a delay cell,
  because flat timing read -0.027 ns on those paths in the shift mode where
  the top's functional constraints leave them untimed.

Where repair leaves an endpoint inside its margin, the ECO puts one
``sg13g2_dlygate4sd3_1`` at that endpoint's own pin, provided the endpoint
has at least 2.0 ns of setup slack.

3. Results
==========

On the layouts of commit b8b0c03 (``make hold-closure``), hold cells take
1.37% of the partition's standard-cell area and 3.21% of the top's, against
the specification's 10% at each level. In the partition the largest classes
are scan paths and SRAM inputs (76 and 55 of 231 cells). In the top they
are scan paths, input ports and SRAM inputs (163, 148 and 129 cells). The
worst flat hold slack is +0.032 ns in mode ``func``, on address input
``A_ADDR[1]`` of an odd-bank SRAM of ``u_chan1`` from ``clear_addr[1]``, and
+0.090 ns in mode ``shift``. The worst inside the partition alone is the
same path, at +0.031 ns. The partition's ECO now sizes and buffers the slow
drivers of its setup paths, which made its write and address paths faster
and took about 0.04 ns from this hold figure (+0.074 ns on the fourth pass).

In the top and the flat design none of the twenty worst setup paths passes
a hold cell. In the partition, with its write data paths now sized for their
loads, 15 of the twenty worst pass one: they are input port paths such as
``pt_ready`` into ``u_point/second_valid``, whose 0.10 ns minimum input
budget takes a delay cell of 0.736 ns at the slow corner, and the worst of
them still meets setup by +0.391 ns.

4. What was run
===============

``make hold-closure`` times each level alone and the flat design at the fast
corner in both modes and at the slow corner in mode ``func``, from the
hand-off views, and reads the routed databases for the cell areas (about two
minutes with three threads). A hold cell is any cell named by the repair as
a hold buffer (``hold``, ``eco_hold`` or ``eco_reset_hold``). Each is classed
by the worst hold path through it in either mode, so a cell that serves paths
of two classes counts once. The script fails when a session or view is
missing, or when the cells it classes differ in number from those that the
hold-area check counts. The typical corner is not timed for hold. Section 5
is generated and must be generated again for every new layout.

5. Figures
==========

.. include:: figures/hold_closure.inc
