.. ===========================================================================
.. specification.rst : histogrammer specification
.. ===========================================================================

=======================================================
Angle-binned point histogrammer: specification
=======================================================

1. Design
=========

The histogrammer turns photon timestamps from the four receiver channels of a
MEMS-scanned lidar into point records. The top level (``hist_top``) gives each
photon a 10-bit range bin and, from the mirror angle in the cycle in which the
photon arrives, a grid position made of a column index and an 8-bit fractional
weight. Each channel has a histogram partition (``hist_chan``) that
accumulates a weighted histogram per column in SRAM. When a column closes, the
partition drains it through a pulse-matched filter and a peak finder and
returns the two strongest returns. The top merges the records of the four
channels onto a 64-bit AXI4-Stream output.

The design is built in IHP SG13G2 for 115 MHz (8.70 ns) at the slow corner
(1.08 V, 125 C). It has two levels, listed in the following table.

============  ==========  =====================================  ===========  =====
Level         Module      Instances                              Planned      SRAMs
============  ==========  =====================================  ===========  =====
Top           hist_top    1                                      14,000 own   2
Partition     hist_chan   u_chan0 to u_chan3, one abstract       16,000 each  4 each
============  ==========  =====================================  ===========  =====

The partition is hardened once and placed four times. Its parameters are set
in ``hist_pkg`` and are never overridden at an instance. The filter length
``FILTER_TAPS`` (accepted range 4 to 8) is the sizing parameter.

The ports, the register map and the record format are given in
*Histogrammer: ports and registers*. This document gives the function of every unit, fully
enough to build the reference model (``model/hist_model.py``) from it.

2. Number formats
=================

The following table gives the formats that the units share.

====================  =====  ==============================================
Quantity              Bits   Format
====================  =====  ==============================================
Timestamp             16     unsigned TDC count, wraps
Range bin b           10     0 to 1023
Angle A               28     unsigned, 16 integer and 12 fraction bits
Angle increment I     24     unsigned, 12 fraction bits, per core cycle
Grid position p       18     unsigned, 10 integer and 8 fraction bits
Grid index g          10     p[17:8]
Weight w              8      p[7:0], in units of 1/256 photon
Bin count x           14     unsigned, units of 1/256 photon, saturating
Filter output y       24     unsigned, saturating at 2^24 - 1
Intensity             16     unsigned
====================  =====  ==============================================

A count of 16,383 units is 63.996 photons, so a bin saturates at 64 photons.

3. Cycles
=========

Every register of the core is clocked by ``clk``. "Cycle t" is the clock period
that ends with rising edge t. A signal "in cycle t" is its value during that
period, and a transfer "in cycle t" is a handshake whose valid and ready are
both high in it. ``A_t`` is the value that the tracker's angle register holds
in cycle t, and ``p_t`` is the grid position that the mapper computes from it.
Internal pipelines are not visible at the ports except where a latency is
stated.

4. Top level
============

4.1 TDC lanes
-------------

Each of the four lanes takes a 16-bit timestamp with ``tdc_valid`` and
``tdc_ready``. A photon accepted in cycle t on lane i has the range

    r = (stamp - FIRE_OFFSET[i]) mod 2^16

If r < 1024 the photon is sent to partition i with bin b = r and the tag of
cycle t (section 4.4). Otherwise it is dropped and ``RANGE_DROPS[i]`` counts
it. The four ``tdc_ready`` outputs always carry the same value. They are high
in cycle t exactly when a frame was running in cycle t - ``READY_LAG``
(``READY_LAG`` = 6, section 4.4) and the core has not been in reset since
then.

4.2 Angle tracker
-----------------

The tracker takes 16-bit encoder samples (``enc_valid``, ``enc_angle``) about
every 115 cycles (1 MS/s) and interpolates the angle in every cycle. The scan
direction is increasing angle. In every cycle without a jump,

    A_(k+1) = min(A_k + I_k, 2^28 - 1)

A sample s presented in cycle t, with the previous sample s' presented in
cycle t', is handled as follows. The interval is N = min(t - t', 4095).
Samples are compared as unsigned numbers, and s is a step back when s < s'.

* First sample after reset, or a step back: a jump. ``A_(t+2) = s * 2^12``
  and the increment is 0 from cycle t + 2 on. A step back sets the reverse
  flag from cycle t + 2 on.
* s >= s' with the reverse flag set: a jump as above. The reverse flag is
  clear from cycle t + 2 on.
* s >= s' with the reverse flag clear: no jump. With the difference
  d = s - s' and the target T = min(s + d, 65535) * 2^12, the numerator is
  n = max(0, T - A_(t+2)). The quotient q = min(floor(n / N), 2^24 - 1) is
  the increment from cycle t + 31 on. Until then the old increment stands.

Each sample is judged against the reverse flag as the previous sample leaves
it, however close the two are. A sample presented before cycle t + 31
cancels the quotient of the sample in cycle t. The tracker aims at the angle
that it predicts for the next sample, starting from where it is, so it never
steps back during a sweep and a prediction error is absorbed over the next
interval. The reverse flag is the
flyback indication. The tracker runs whenever the core is out of reset, also
in idle.

4.3 Grid mapper
---------------

The calibration table holds 256 entries of 32 bits. Entry e has the base
position ``e[31:14]`` and the slope ``e[13:0]``. For the angle of cycle t,

    e = TABLE[A_t[27:20]]

    p_t = min(e[31:14] + floor(e[13:0] * A_t[19:8] / 1024), 2^18 - 1)

    g_t = p_t[17:8],  w_t = p_t[7:0]

The field has N = ``FIELD.COLUMNS`` columns (2 to 1022). Grid index g covers
the interval between column g - 1 and column g. A photon at (g, w) adds
256 - w to column g - 1 and w to column g. Columns -1 and N are virtual and
their shares are discarded, so column c receives the photons of intervals c
and c + 1, and a share of weight 0 is never written.

4.4 Column sequencer
--------------------

A frame is one sweep of the field in the scan direction. The sequencer holds
``g_max``, the highest grid index reached in the frame. Its visible behaviour
is defined on the cycles of the angle, as follows.

* **Start.** A frame starts in cycle ts when mapping is enabled, the reverse
  flag is clear, the partitions have finished their reset sweep, no column of
  an earlier frame is still open or draining, at least 8 cycles have passed
  since the datapath woke up, and g_ts = 0. Then g_max = 0 in cycle ts. A
  frame that was ended does not start again before the reverse flag has been
  set and cleared, or mapping has been disabled and enabled.
* **Crossing.** In each cycle t after ts, other than the cycle of an early
  end, if g_t > g_max, g_max advances by one, provided that no close is due
  or the last close was issued at least ``CLOSE_SPACING`` (560) cycles
  before.
  When g_max becomes 2 or more, column g_max - 2 closes in cycle t. When
  g_max reaches N + 1 the frame ends in cycle t.
* **Tag.** A photon accepted in cycle t, while the frame runs, takes the tag
  (g_max, w_t) if g_t = g_max, and (g_max, 0) if g_t < g_max. If g_t is still
  above g_max after the crossing rule, the photon is dropped and
  ``SPACING_DROPS`` counts it. A photon outside the range window counts only
  in ``RANGE_DROPS``. Its lower share is enabled when
  1 <= g_max <= N, and its upper share when g_max <= N - 1.
* **Early end.** If mapping is disabled or the reverse flag is set in a cycle
  k while a frame runs, the frame ends in cycle k. No crossing is evaluated in
  cycle k, and a photon accepted in it is tagged as in any cycle of the frame.
  The lower open column (g_max - 1, if it is 0 or more) then closes as soon as
  the close spacing allows, but not before cycle k + 1, and the upper one
  (g_max, if it is N - 1 or less) closes one ``CLOSE_SPACING`` later, or as
  soon as the spacing allows when there is no lower one.
* **Photons after the end.** A photon accepted after the frame's end cycle
  carries no weight. ``tdc_ready`` falls ``READY_LAG`` cycles after the end,
  so up to six such photons can be accepted per lane.

A close in cycle t takes effect ahead of the photons of cycle t in every
partition, so a photon at a crossing is written to the new column. Closes are
issued to the four partitions in the same cycle.

Because every close is at least 560 cycles after the previous one and the
readout of a column takes less than that, a bank never finds its other SRAM
still draining in ordinary operation. The partition still checks it (section
5.2).

4.5 Idle and clock gating
-------------------------

The sequencer has the states idle, armed, running and flushing. In idle the
root clock gates of the four partitions and of the top datapath are closed
and the SRAMs are disabled. The tracker, the sequencer, the register file and
the AXI4-Lite port stay clocked. The sequencer wakes (armed) when mapping is
enabled and the reverse flag is clear and a new frame is allowed. It returns
to idle from armed when mapping is disabled or the reverse flag is set, and
from flushing when every close of the frame has been issued, every readout has
ended and the last record of the frame has left the top. The photon ports are
not ready in idle and armed, and from ``READY_LAG`` cycles after the frame's
end cycle in flushing. ``tdc_ready`` falls before the
datapath gate closes.

4.6 Point merger
----------------

A close produces one column report from each partition: zero, one or two
records (section 5.4). When all four reports are present, the merger adds up
their records and takes the column if they fit in the point FIFO, two words
per record. Otherwise all records of that column are dropped and
``COLUMN_DROPS`` counts the column. Counted in records, a column is taken
when the records of earlier columns still inside the top, plus its own,
number at most 255, and dropped when they number more than 258. While the
stream stays stalled, the output register and the two-record read buffer
that feeds it hold three of those records, and a column is taken exactly
when the count is at most 258. The records of a column that is taken are
sent in channel order, and in rank order within a channel. The merger never
stalls a partition. The last record of a column has ``m_axis_tlast`` high
and record bit 23 set. A column with no record sends nothing.

Records pass straight to the output register when the FIFO is empty and the
output register is free or is being emptied in that cycle. Otherwise they go
through the FIFO, two 32-bit words each. The FIFO is written only when the
registered count shows two free words, so its two ports never address one
word at the same edge.

``STATUS`` bit 6 (``STREAM_STALLED``) shows a held stream. A read of
``STATUS`` returns in bit 6 the value of ``m_axis_tvalid && !m_axis_tready``
in the core cycle that ends with the ``clk_axi`` edge that loads the read
response, so the bit reads 1 exactly when a record waits across that edge
without being taken. It holds no state of its own, so a core reset clears it only through
the stream, which is idle then. The timing at the edges
where a stall begins and ends is given in *Histogrammer: ports and
registers*, sections 3 and 5.

4.7 Configuration and frames
----------------------------

When a frame starts in cycle ts, ``FIELD``, ``THRESHOLD``, ``COEF`` and
``FIRE_OFFSET`` are copied together into shadow registers in the core domain,
and the core uses only the copies. The copy takes the values that the
registers hold in cycle ts + 4, which include every write whose response is
loaded at edge ts + 3 or earlier. If the AXI domain is in reset in cycle
ts + 4, none of them is copied and the frame keeps the earlier copies (the
reset values after a core reset). ``CONTROL.MAP_ENABLE`` is a core register.
It changes only on an AXI write to ``CONTROL`` answered OKAY, or a core
reset, so an AXI reset alone leaves mapping running.

5. Partition
============

5.1 Photon split
----------------

Every partition input is registered at the partition edge. A photon with bin
b, weight w and lower-column parity P gives a lower share of 256 - w to the
bank of parity P and an upper share of w to the other bank, each when its
enable is set and its weight is not 0. The word address is b[9:1] and the half
is b[0]. Each bank takes at most one update per cycle, so a photon per cycle
is sustained.

5.2 Histogram bank
------------------

Each bank owns two 512x32 two-port SRAMs. One accumulates the open column of
the bank's parity while the other drains or is free. Word a holds bins 2a
(bits 13:0) and 2a + 1 (bits 27:14) and a 4-bit epoch tag (bits 31:28). Each
SRAM has a current epoch, and a word whose tag differs from it reads as zero.

The read-modify-write pipeline has three stages. In stage R the word address
goes to port B. In stage D the read data is registered in flops at the SRAM
pins. In stage M the tag is checked, the SRAM select and word address are
compared with those of the writes made at the two previous edges (one
register for each edge), the newest matching word is forwarded, the 14-bit
saturating add is done, and the word is written with its own SRAM's epoch
through port A at the end of the cycle. The SRAM select is part
of the compare, because the updates on both sides of a swap can address one
word in different SRAMs. A read and a write of one word at the same edge
return undefined data from the SRAM, and forwarding covers that case.

At a column close the bank of the closing column's parity swaps roles, if its
other SRAM is free. The SRAM that starts to accumulate takes a new epoch
(previous plus one, modulo 16). Each update carries its SRAM select through
the pipeline, so the swap needs no flush. The drain of the closed SRAM starts
when its last write has landed and the readout is free. It reads word 0 to 511
through port B, one per cycle, and writes each word back through port A two
cycles later with zero counts and the SRAM's current epoch.

A drain starts only when no update for its SRAM is left in stages R, D or M,
and the SRAM becomes free at the edge of its last write-back. The readout takes
drains in close order from a queue of closing parities, because two closes in
a row can have the same parity across frames.

If a close finds the bank's other SRAM still draining, the swap waits until it
is free, and meanwhile every share for that bank is dropped and counted
(``st_drop``). The close stays pending and is carried out when the SRAM is
free. A bank holds at most one pending close. A second close while one is
pending is not taken and gives no report. The close spacing of section 4.4
never lets either happen, so the partition asserts that they do not.

After reset every word of every SRAM is written with zero counts and the
current epoch, through port A of all four SRAMs at once, in 512 cycles. No
record is produced, and ``st_ready`` is low until the sweep ends.

The drain write-back and the reset sweep leave every word of a free SRAM at
zero, so the epoch tag does not change any result in ordinary operation. It
is kept as a second guard against a stale word.

5.3 Matched filter
------------------

The drain gives two bins per cycle. With h[k] the coefficient byte k of
``COEF`` and x outside 0 to 1023 taken as 0, the filter output is

    y[b] = min( sum over k = 0 .. FILTER_TAPS - 1 of h[k] * x[b - D + k], 2^24 - 1 )

with D = floor((FILTER_TAPS - 1) / 2), so D = 2 for six taps. Two outputs are
produced per cycle. The coefficients are expected to follow the laser pulse
shape. With equal coefficients a return in one bin gives a flat run of six
equal outputs, and the peak rule of section 5.4 then reports its first bin,
three bins early.

5.4 Peak finder and record
--------------------------

With y[-1] = y[1024] = 0, bin b is a peak when y[b] > ``THRESHOLD``,
y[b] > y[b - 1], and the run of equal values that starts at b ends with a
lower value: y[b] = y[b + 1] = ... = y[b + j] > y[b + j + 1] for some j >= 0.
A plateau of saturated bins therefore gives one peak at its first bin. The two
peaks with the largest y are kept. Between equal y the lower bin wins. Rank 0
is the stronger. The intensity of a peak is x[b - 1] + x[b] + x[b + 1], with x
outside 0 to 1023 taken as 0.

The partition hands the records of a column to the top as one column report
(``pt_``, see *Histogrammer: ports and registers*, section 2). A column without a peak gives a report with
no record.

6. Clocks and resets
====================

``clk`` clocks every register. ``clk_axi`` is ``clk`` through an integrated
clock gate whose enable toggles every cycle, so its edges are edges of
``clk``. ``s_axil_phase`` is the toggle register: it is high in the core cycle
that ends with a rising edge of ``clk_axi``.

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are
synchronized on ``clk`` by two-stage reset synchronizers, so the logic sees
resets asserted and released on ``clk`` edges. ``test_mode`` bypasses the
synchronizers, so the reset ports act directly, and holds every SRAM disabled,
so scan capture never writes a memory. A calibration window write made while
``test_mode`` is high therefore leaves the table unchanged, and a window read
returns the data of the table's last read before ``test_mode`` rose.

A core reset alone clears the tracker, the sequencer, the partitions, the
merger and FIFO, ``MAP_ENABLE`` and the counters. The photon ports are not
ready and ``m_axis_tvalid`` is low during it and until the partitions' reset
sweep ends. The AXI port keeps working. Registers of the AXI domain keep their
values, reads of core registers return their reset values (``STATUS`` reads
0x8, with bit 3 showing the reset and bit 6 at 0 since the stream is
idle), and calibration window accesses and writes to ``CONTROL``
get SLVERR. ``clk_axi`` and ``s_axil_phase`` go on unchanged.

An AXI reset alone returns the AXI domain's registers to their reset values
and drops any access in progress without a response. The toggle is held at 0
during it, so ``clk_axi`` stops, and it starts again in the first cycle after
the release. The AXI port accepts nothing during the reset. A running frame
continues with its shadow configuration and its mapping enable.

7. Calibration window
=====================

``CAL_DATA`` is a window onto the table at ``CAL_ADDR``. An access is held in
the AXI domain until its SRAM cycle. The cycle is made while the core is out
of reset and the sequencer is in idle or flushing, except in idle when the
sequencer is due to wake (section 4.5). The sequencer does not wake during
an SRAM cycle. The mapper reads the table only while armed or running, so a
window access never waits for the point stream. The table has its own clock
gate, opened while mapping runs or a window access is pending, so the table
can be loaded in idle and while flushing. A write uses ``s_axil_wstrb`` as a
byte mask. The response follows the SRAM cycle and ``CAL_ADDR`` then
increments by one (modulo 256).

An access made while mapping runs (armed or running) or while the core is in
reset gets SLVERR and no SRAM cycle. If mapping starts or a core reset
begins while an access waits for its SRAM cycle, the access is cancelled and
answered with SLVERR, and ``CAL_ADDR`` is left as it was. A core reset that
begins after the SRAM cycle and before the response also gives SLVERR with
``CAL_ADDR`` unchanged; a write has then been made.

8. Column close latency
=======================

The last record of a column leaves the top within 550 cycles of the cycle in
which the column closes (section 4.4), with ``m_axis_tready`` high. The budget
is given in the following table.

=================================================  ======
Step                                               Cycles
=================================================  ======
Angle to grid position and tag                     5
Close to the partition input register              2
Last in-flight write lands                         3
Drain of 512 words                                 512
Read register, filter and peak finder              8
Record build and partition output                  2
Merger, eight records, FIFO bypassed               10
Total                                              542
=================================================  ======

9. Memories
===========

9.1 Macros
----------

The design holds 18 SRAMs from the IHP SG13G2 SRAM library. Each is reached
through a wrapper module, and every read is registered in the cycle in which
it completes, by a flop placed at the SRAM pins. The instances are listed in
the following table. Access times are from the clock pin to the data output
at a clock transition of 0.10 ns and a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 34 8 10 10

   * - Instances
     - Macro
     - Count
     - Slow
     - Fast
   * - ``u_mem0`` and ``u_mem1`` of ``u_bank_even`` and ``u_bank_odd`` in
       every ``u_chan<i>``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 16
     - 6.60 ns
     - 2.42 ns
   * - ``u_cal_table``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 5.18 ns
     - 1.90 ns
   * - ``u_point_fifo``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 6.60 ns
     - 2.42 ns

The SRAM Liberty of the fast corner is characterized at -55 C and that of the
standard cells at -40 C. Both are used as the kit gives them.

9.2 Ties
--------

The unused inputs of every SRAM are tied in its wrapper as follows.

* Every ``*_BIST_*`` input, ``A_BIST_EN`` and ``B_BIST_EN`` included, is tied
  to 0.
* ``A_DLY`` and ``B_DLY`` are tied to 1, as the macro datasheet requires.
* In the banks and the FIFO, port A only writes and port B only reads.
  ``A_REN``, ``B_WEN`` and ``B_DIN`` are tied to 0, and ``A_BM`` and ``B_BM``
  to all ones.
* The calibration table drives ``A_BM`` from ``s_axil_wstrb``, one strobe bit
  per byte lane.
* ``VDD!`` and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS.

9.3 Read path
-------------

The SRAM clock pins are balanced with the flops, so the read path has a full
cycle and no useful skew is planned. The slack at the slow corner is derived
in the following table. The read register is a ``sg13g2_sdfrbpq_1``. The
derate is the 5% on-chip variation of sign-off, applied to the access time
and to about 1 ns of clock path that the SRAM and its read register do not
share.

======================================  ==========  ==========
Term                                    2P 512x32   1P 256x32
======================================  ==========  ==========
Clock period                            8.70 ns     8.70 ns
Setup uncertainty                       -0.26 ns    -0.26 ns
Access time                             -6.60 ns    -5.18 ns
Wire to the read register               -0.02 ns    -0.02 ns
Register setup                          -0.33 ns    -0.33 ns
Slack before derate                     1.49 ns     2.91 ns
Derate of the access time               -0.33 ns    -0.26 ns
Derate of the unshared clock path       -0.10 ns    -0.10 ns
Slack                                   1.06 ns     2.55 ns
======================================  ==========  ==========

The read registers have no hold concern, because the access time is more than
1.8 ns at the fast corner.

9.4 Setup and hold at the SRAM inputs
-------------------------------------

The setup and hold figures of the SRAM inputs are given in the following
table in ns, each the larger of the rising and falling figure. They cover
clock transitions of 0.06 to 0.19 ns and data transitions of 0.03 to 0.11 ns
at the slow corner, and 0.03 to 0.10 ns and 0.02 to 0.06 ns at the fast
corner.

==========================  ===============  ==============  ==============
Inputs                      Setup, slow      Hold, slow      Hold, fast
==========================  ===============  ==============  ==============
2P address                  -0.74 to -0.55   0.80 to 1.00    0.31 to 0.40
2P write data               -0.89 to -0.79   0.96 to 1.07    0.36 to 0.40
1P address                  -0.74 to -0.55   0.80 to 1.00    0.31 to 0.40
1P write data and mask      -0.77 to -0.67   0.83 to 0.94    0.32 to 0.36
Enables (MEN, WEN, REN)     -0.02 to 0.49    0.33 to 0.56    0.15 to 0.25
==========================  ===============  ==============  ==============

A flop changes its output about 0.31 ns after its clock edge at the slow
corner and 0.14 ns at the fast corner. With the SRAM clock pins balanced with
the flops and a hold uncertainty of 0.05 ns, an address or data input needs
up to 0.81 ns of added delay at the slow corner and 0.31 ns at the fast
corner, and an enable up to 0.30 ns and 0.16 ns. A ``sg13g2_dlygate4sd3_1``
(16.33 um2) gives about 0.60 ns at the slow corner and 0.27 ns at the fast
corner. About 1.5 such cells are planned per address or data input and 0.5
per enable. Paths that pass through logic need fewer, so the estimate in the
following table is an upper one.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 14 18

   * - SRAM
     - Timed inputs
     - Cells
     - Area
     - Share of cell area
   * - Bank SRAM or FIFO
     - 50 address and data, 4 enables
     - 77
     - 1,257 um2
     -
   * - Partition, 4 SRAMs
     - 216
     - 308
     - 5,030 um2
     - 1.8%
   * - Calibration table
     - 72 address, data and mask, 3 enables
     - 110
     - 1,788 um2
     -
   * - Top, 2 SRAMs
     - 129
     - 187
     - 3,045 um2
     - 1.2%

The shares are taken of the cell areas of section 10. The setup figures of
the address and data inputs are negative by 0.55 to 0.89 ns, because the
macro samples them well after its clock edge. A path into these inputs
therefore has 0.9 to 1.2 ns more time than a path into a flop, which covers
the delay added there for hold.

The SRAM inputs allow 0.595 ns of transition at the slow corner. The
flow's repair times its wires without parasitics and judges the driver pin,
so the partition's ECO, with the extracted parasitics loaded, puts a buffer
beside every SRAM input whose transition exceeds 80% of that limit, and sizes
every driver that switches slower than 0.5 ns on a path under 1.0 ns of
setup slack for its load (at most 40 fF a unit of drive), or buffers it
where the kit has no larger size (``eco/sram_inputs.tcl``,
``eco/slow_drivers.tcl``). On release 1.4 these took the partition's setup
slack from -0.271 ns to +0.780 ns in the ECO's own extraction
(``make chan-eco``), and sign-off reads +0.374 ns (*Release 1.4*,
section 2.1). Both tops' ECOs run the same step. The 125 MHz grade's top
also puts a buffer beside a gate that the kit has in one size once it
switches slower than 0.25 ns on a path under 0.30 ns of setup slack and
drives 20 fF or more (``ECO_WEAK_TRANSITION``).

10. Floorplan
=============

10.1 Partition outline
----------------------

The partition is a landscape outline of 3:2, sized for 52% utilization at its
first placement. Utilization is standard-cell area over the core area outside
the macros and their halos. Each SRAM has a 10 um halo on every side. The
derivation is given in the following table. The cell area is a first
estimate, and the outline is derived again in the same way from the first
synthesized area.

================================================  ======================
Item                                              Value
================================================  ======================
Cells, 16,000 at about 17.5 um2                   280,000 um2
Logic area at 52%, 280,000 / 0.52                 538,462 um2
SRAM upright with halo, 239.77 x 705.49 um        169,155 um2
Four SRAMs                                        676,620 um2
Core area                                         1,215,082 um2
Outline at 3:2, square root of 1.5 x core area    1,350 x 900 um
On the site grid, 2,812 sites by 238 rows         1,349.76 x 899.64 um
Utilization, 280,000 / (1,214,298 - 676,620)      52.1%
================================================  ======================

Lying flat (R0), two SRAMs side by side take 1,411 um of width with their
halos. A 3:2 outline of at least 1,411 um by 941 um then leaves the logic at
most 280,000 / (1,327,751 - 676,620), or 43%. The SRAMs are therefore turned
upright. All signal pins of the macro are on one long edge, which faces east
at R90 and west at R270.

10.2 Partition placement
------------------------

Each bank's two SRAMs stand against the north edge and face each other across
a vertical channel that holds the bank pipeline, the read registers and the
drain. The even bank is in the west half and the odd bank in the east half. A
central band between them holds the matched filter and the peak finder. A
strip along the south edge, below the SRAMs, holds the photon split, the
output registers and all pins. The first estimate of the bands is given in the
following table, from west to east. The bands guide placement and are not
fences.

===============================  ============  ====================  ==========
Band                             Orientation   x (um)                Width (um)
===============================  ============  ====================  ==========
Even ``u_mem0`` with halo        R90           0 to 239.77           239.77
Even bank channel                              239.77 to 349.77      110.00
Even ``u_mem1`` with halo        R270          349.77 to 589.54      239.77
Readout band                                   589.54 to 760.22      170.68
Odd ``u_mem0`` with halo         R90           760.22 to 999.99      239.77
Odd bank channel                               999.99 to 1,109.99    110.00
Odd ``u_mem1`` with halo         R270          1,109.99 to 1,349.76  239.77
===============================  ============  ====================  ==========

The SRAMs span y = 204.15 um to 889.64 um, and the south strip is 194.15 um
high.

At R270 the pin column of ``u_mem1`` runs in the opposite order to that of
``u_mem0``, so a write data bit enters the two SRAMs of a bank at opposite
ends of the channel. The mirror image of ``u_mem0`` (MXR90) has its pins on
the west edge in the same order. It was tried twice and raised the global
routing overflow over the even bank's inner SRAM and lost setup slack on
that SRAM's write data, so ``u_mem1`` stays at R270 (run record *Partition
grid on Metal5*).

The partition has 185 pins with six filter taps and 201 with eight. The pin
placer is given a span of 300 um on the south edge, from 20 um to 320 um from
the east corner, with the clock pin held to its middle. Pins alternate
between Metal2 and Metal4, each layer on a 1.92 um pitch, so adjacent pins
are 0.96 um apart and 201 pins take 193 um. In the hardened partition the
pins lie from 86.02 um to 319.30 um from the east corner and the clock pin
174.24 um from it.

10.3 Top level
--------------

The top is a rectangle with the four partitions 2 x 2 around a horizontal
spine. The spine runs from the west edge to the east edge, so every top port
enters or leaves the spine and none crosses a partition. The upper partitions
have their pin edge facing south onto the spine and the lower ones facing
north. Each partition stands against the vertical channel and the spine, both
centred on the die, and the orientations turn every pin span towards the die
centre. The placements are given in the following table, with the lower left
corner of each outline.

===========  ============  ===========  ======================
Instance     Position      Orientation  Origin (um)
===========  ============  ===========  ======================
``u_chan0``  upper left    R0           (10.00, 1,234.72)
``u_chan1``  upper right   MY           (1,324.24, 1,234.72)
``u_chan2``  lower left    MX           (10.00, 10.00)
``u_chan3``  lower right   R180         (1,324.24, 10.00)
===========  ============  ===========  ======================

The die is derived from the hardened partition outline of 1,294.08 x
865.62 um, with a 10 um margin at the die edge, as follows.

* The width is 10 + 1,294.08 + 20.16 + 1,294.08 + 10 = 2,628.32 um.
* The height is 10 + 865.62 + 359.10 + 865.62 + 10 = 2,110.34 um.
* The area is 5,546,649 um2.

The vertical channel between the left and right partitions is 20.16 um wide
(42 sites), within the limit of 40 um. It holds no cells and no signal
crosses it, and it carries one TopMetal1 strap of each supply net (section
11). Two 4 um straps 4 um apart, each 4 um clear of its partition, take
20 um, and 20.16 um is the next width on the site grid. The narrow channel
also shortens the clock branches. The core starts at the partitions' outer
corners, so the spine rows begin on the lower partitions' top edge and the
core is 553 rows high. The site grid moves the core's west edge to 10.08 um,
which leaves it 5,433 sites wide. No partition edge meets a row end, so the
partitions keep their 10 um margin.

The die centre is at (1,314.16, 1,055.17). The hardened partition has its
clock pin 174.24 um from its east corner and its pin span from 86.02 um to
319.30 um from that corner. Every partition clock pin therefore lies
184.32 um to the east or west and 179.91 um to the north or south of the die
centre, 364 um of wire and 258 um in a straight line. The near end of each
pin span is 204 um from the centre in a straight line and the far end
375 um. The far end is set by the partition's own span, which reaches
319 um from its corner, and no placement of the outlines brings it within
300 um.

The partition's port budget is set from the top's side of the boundary
paths in the layouts of release 1.2. The top drives the partition inputs
from its registers in the spine, and its side of those paths took at most
2.5 ns (``rst_n``) and 1.0 to 1.1 ns for ``pt_ready``. An input therefore
keeps 3.5 ns outside the partition, which leaves 8.70 - 0.26 - 3.50 =
4.94 ns from pin to register. The record and status outputs run up to
900 um across the spine into the merger, and from the west partitions the
top's side took 4.45 to 4.55 ns. An output therefore gets 4.8 ns outside,
which leaves 8.70 - 0.26 - 4.80 = 3.64 ns from register to pin. The minimum
delays are 0.10 ns for inputs and 0 for outputs. The budgets count from the
mean flop arrival, as in section 12.3, and are written with the partition's
clock latency into its budget file.

The spine is 359.10 um high (95 rows), the row multiple nearest the 360 um
that the point FIFO sets. The macro (219.77 um), a 10 um halo on its pin side
and a placeable strip of 40 um at its pin edge for the read register take
270 um. The remaining 89 um of rows carry the record path and the AXI4-Lite
slave past the macro to the east ports. Both spine SRAMs lie against the
south edge of the spine, placed MX so that their pins face north, with a
10 um halo on the pin side and 5 um on the other sides, where abutting cells
break the well and Metal1 spacing rules against the SRAM's edge. The
calibration table is at the west end beside the mapper and the point FIFO
at the east end beside the stream output, each 110 um from the die edge to
leave the port register strips whole. The die centre holds the photon
fan-out registers, the sequencer, the merger and the root clock gates of
the partitions and the datapath (section 12.1). With about 14,000 cells of
17.5 um2 (245,000 um2) on 689,900 um2 of spine rows outside the SRAMs and
halos, the spine runs at about 36%.

The top ports sit on the west and east edges within the height of the spine,
centred on its centre line. Pins alternate between Metal3 and Metal5 with
1.68 um between adjacent pins, and each span has eight spare slots. The spans
are given in the following table.

=====  =====  ======================================================  =========
Edge   Pins   Groups                                                  Span
=====  =====  ======================================================  =========
West   114    ``clk``, resets, TDC lanes, encoder, scan, test mode    203 um
East   174    point stream, AXI4-Lite, ``s_axil_phase``               306 um
=====  =====  ======================================================  =========

``clk`` sits on the spine's centre line. The north and south edges have no
pins. Within each span the port groups take bands, stacked from the bottom
with three spare slots each, and the other pins of the edge take the rest
above them. The bands are given in the following table.

=====  ===================================  =========================
Edge   Band, bottom first                   y (um)
=====  ===================================  =========================
West   TDC lanes (72 pins)                  953.53 to 1,079.53
West   encoder (17 pins)                    1,079.53 to 1,113.13
West   ``clk`` excepted, the other 24 pins  1,113.13 to 1,156.81
East   AXI4-Lite and ``s_axil_phase``       902.29 to 1,087.09
East   point stream                         1,087.09 to 1,208.05
=====  ===================================  =========================

The stream takes the top of the east span, because the merger lies above the
point FIFO. The first and last registers of the TDC lanes, the encoder, the
point stream and the AXI4-Lite slave are held during global placement in a
strip along their edge of the spine rows, 60 um deep in the west and 90 um
in the east, from the placement without pins onwards, so that the pin
placer puts each pin level with its register. These are the registers that
a port reaches through buffers and inverters only or, behind an enable mux
or a gate, through at most two logic cells. The east strip holds about
10,700 um2 of registers and the west strip about 5,700 um2. The strips are
released before placement repair. The following ports are left out.

=============================  =================================================
Ports                          Reason
=============================  =================================================
``rst_n``, ``rst_axi_n``       Each enters a synchronizer that stands at the
                               centre of the reset tree that it drives.
``scan_en``, ``test_mode``     Each reaches every scan flop or clock gate.
``s_axil_phase``               The ``clk_axi`` toggle, which enables the
                               ``clk_axi`` gate.
``scan_in``, ``scan_out``      Chains 0 to 7 start and end at the partition
                               pin spans. Chains 8 and 9 are stitched after
                               the first placement from the west column.
=============================  =================================================

10.4 Spare cells
----------------

Both levels carry groups of tied-off spare gates, so that a late logic fix
can be wired in the metal layers without moving a cell. Each group holds the
cells in the following table side by side in one row. Three
``sg13g2_tielo`` cells hold every input, none of them more than six.

====================  ================  =====================================
Cell                  Name suffix       Inputs tied
====================  ================  =====================================
``sg13g2_inv_2``      ``inv``           A
``sg13g2_buf_2``      ``buf``           A
``sg13g2_nand2_1``    ``nand2``         A, B
``sg13g2_nor2_1``     ``nor2``          A, B
``sg13g2_a21oi_1``    ``a21oi``         A1, A2, B1
``sg13g2_mux2_1``     ``mux2``          A0, A1, S
``sg13g2_sdfrbpq_1``  ``flop``          D, SCD, SCE, CLK, RESET_B
``sg13g2_tielo`` x 3  ``tie_logic``,    the inputs above, by group of cells
                      ``tie_complex``,
                      ``tie_flop``
====================  ================  =====================================

Every cell is named ``spare_<group>_<suffix>``, so an ECO script finds the
spares with ``get_cells spare_*``, and each tie net is the tie cell's name
with ``_net``. The groups are created after global placement, ahead of
placement repair, and detailed placement takes each cell to the nearest free
site. Their sites are chosen on every fifth row, every 20 um along it and
10 um inside its ends. Farthest-point seeds are refined by k-means over those
sites, so the groups spread evenly over the rows, the partition's bank
channels and readout band included. The counts are given in the following
table, against the routed level's own cells on the layouts of release 1.4
(``make chan-backend``, ``make top-backend``), with filler, tap and antenna
cells and macros left out and the spares counted. The distance to the
nearest group is that between the chosen sites, as the placement step
reports it (``make chan-place``, ``make top-place``).

=========  ======  =====  ============  ==============  ======================
Level      Groups  Cells  Level cells   Share of cells  Nearest group (um)
=========  ======  =====  ============  ==============  ======================
Partition      20    200        19,262  1.0%            69 to 208, mean 155
Top            16    160        14,638  1.1%            156 to 300, mean 203
=========  ======  =====  ============  ==============  ======================

No spare cell is in use on the layouts of release 1.4. Every spare gate's
output is unconnected, and its inputs sit on its own group's tie nets alone.

The gates, the tie cells and the tie nets are ``dont_touch``, so repair
leaves them alone, and their supply pins are joined when they are created,
because the flow's global connection skips ``dont_touch`` cells. The flop is
not ``dont_touch``, because a ``dont_touch`` flop stops the tree builder.
With its clock tied it is no sink of the tree, and the floorplan, scan and
clock checks count it apart from the chains and the tree. The spares are
added after synthesis, so they are not in the synthesized cell counts.

11. Power grid
==============

The design has one supply, VDD, and its ground, VSS. The grid of each level is
given in the following table. Widths and pitches are first estimates, to be
confirmed by the sign-off IR-drop check.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Level
     - Grid
     - IR drop
   * - Partition
     - Metal1 rails on every row. Metal5 horizontal straps, 1.6 um wide, one
       pair of VDD and VSS every 151.2 um (40 rows), each strap centred
       between two rails. TopMetal1 vertical straps, 3.2 um wide at a 60 um
       pitch, which are the supply pins.
     - 2.0%
   * - Top
     - Metal1 rails in the spine. TopMetal1 vertical straps in the spine,
       4.0 um wide at a 75.6 um pitch, and one strap of each net over the
       full die height in the channel between the left and right partitions.
       Metal5 straps over the two spine SRAMs. TopMetal2 horizontal straps
       over the whole die, 10.0 um wide at a 75.6 um pitch, joined to the
       partitions' TopMetal1 pins where they cross.
     - 1.0%

In the partition, Metal5 runs parallel to the rails. The grid generator
gives a rail no via stack to TopMetal1 where a Metal5 strap of either net
lies over it at the crossing, and it then stops on the unconnected rails
(PDN-0179). Each Metal5 strap is therefore centred between two rails, clear
of their via landings. The rails reach TopMetal1 directly through stacked
vias, and the Metal5 straps join every TopMetal1 strap that they cross. The
Metal5 straps stop at the SRAMs, so Metal5 over the SRAMs stays free for the
nets that cross them. They are narrow and far apart because those nets
continue on Metal5 into the bank channels and the readout band. Straps
2.4 um wide at a 75.6 um pitch took 5.2% of the Metal5 routing resources,
and that run ended global routing 0.09 ns short of setup in the matched
filter. The grid as built takes 1.9% (run record *Partition grid on
Metal5*). The
TopMetal1 straps keep their centres at least 4.7 um from every SRAM edge,
because a strap across an edge had no room for the vias to the SRAM supply
pins below it (PDN-0110).

The channel straps of the top join the spine's grid to the TopMetal2 straps
over the partitions, which would otherwise form three separate pieces,
because no TopMetal2 strap crosses a spine edge.

The partitions route signals on Metal1 to Metal5 and the top up to
TopMetal1. TopMetal2 carries only power. The SRAM supply pins are Metal4
stripes across the short side of the macro. In the partitions they run
horizontally and are reached from the TopMetal1 straps through stacked vias
with a Metal5 landing. In the spine they run vertically and are reached
through the Metal5 straps over the macro.

The static IR-drop limit of 3% per rail is shared as 2.0% (21.6 mV at
1.08 V) inside a partition and 1.0% (10.8 mV) at the top, because a cell in a
partition sees the drops of both grids in series. Most of the drop is
expected in the Metal1 rails and the via stacks down to them, which carry the
current of every cell on thin layers (0.135 ohm per square on Metal1 and 0.103 on
Metal5). The top's grid is TopMetal2 (3.0 um thick, 0.0145 ohm per square)
and TopMetal1 (0.021 ohm per square), so it takes the smaller share.

12. Clock tree
==============

12.1 Structure
--------------

The clock port is on the west edge on the spine's centre line. An
``sg13g2_buf_8`` within 20 um of the port takes the port net, so that the
SoC's clock driver sees one buffer input and a few um of wire. From it a
trunk runs 1,302 um along the centre line to the die centre. The root clock
gates of the partitions and the datapath sit at the centre. A root gate
whose sinks lie more than 300 um from the centre stands among them instead,
so that the trunk's last stage and not the one-size gate drives that
distance. These are the gates of ``clk_axi`` and the calibration table.
Every root gate is held where it stands once it is legalized, because the
tree builder would move it to the middle of the net that it drives. The
branches are listed in the following table. Every gate has a test enable
driven by ``scan_en``, so the whole tree is clocked in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Branch
     - Sinks
     - Gate open
   * - ``u_chan0`` to ``u_chan3``, one gate each
     - partition clock pin
     - sequencer not in idle
   * - Top datapath
     - TDC lanes, mapper, photon fan-out, merger, point FIFO
     - sequencer not in idle
   * - Calibration table
     - ``u_cal_table`` and its read register
     - mapping runs or a window access is pending
   * - ``clk_axi``
     - AXI4-Lite slave and the AXI domain's registers
     - every other cycle
   * - Ungated
     - tracker, sequencer, core registers, reset synchronizers, the
       ``clk_axi`` toggle
     - always

The trunk and the branches to the partition pins are routed on Metal5 with a
non-default rule of double width and double spacing, and are driven by
``sg13g2_buf_16`` buffers about 340 um apart. A stage then costs about
0.15 ns at the slow corner, and the wire between stages a few picoseconds.
Stock buffer spacing on the flow's clock wire would cost about 0.8 ns/mm. The
four branches to the partition pins have the same length, because one
partition abstract serves all four placements. The clock transition at every
sink is held under 0.20 ns at the slow corner, because the SRAM hold figures
of section 9.4 grow with it.

12.2 Budget
-----------

The insertion delay from ``clk`` to every flop and SRAM clock pin must be at
most 5.1 ns, and the skew across all sinks of the core domain (top, four
partitions and 18 SRAMs) at most 0.7 ns. Both are measured flat with
extracted parasitics at the slow corner. They are shared out as given in the
following table.

===========================================  ===========  ========================
Segment                                      Insertion    Skew
===========================================  ===========  ========================
Port to each partition clock pin, with the   1.4 ns       0.25 ns, partition
root gate                                                 sinks against top sinks
Partition clock pin to its flops and SRAMs   2.4 ns       0.30 ns
Reserve                                      1.3 ns       0.15 ns
Total                                        5.1 ns       0.70 ns
===========================================  ===========  ========================

The first segment is expected at about 1.27 ns. The port takes 0.15 ns, four
trunk stages 0.60 ns, a root gate driving one buffer 0.22 ns, and two stages
over the 364 um to the partition pin 0.30 ns. The second is expected at about
1.3 ns, with four stages over the 1.5 mm from the pin to the farthest SRAM
clock pin and three fanout levels to the flops of each quarter of the
partition. The reserve covers the difference between the abstract and the
flat extraction, the derate of the tree and the buffers of hold fixing and
ECOs.

The top's own sinks are built to the same arrival as the partition flops,
which is the arrival at the output of each partition's branch buffer plus the
partition's mean flop latency from the budget of section 12.3. The top adds
delay to its short branches rather than let the partitions run late, which
keeps hold at the partition boundary and at the spine SRAMs small.

The clock tree step does this from placement estimates. Extraction of the
routed top moves the partition branches earlier and the top's branches later,
so the balance is made again on the routed top, as an ECO pass of its own
ahead of the hold ECO, since every branch moved changes hold. Each pass
extracts the routed database, measures the mean arrival of every top branch
(datapath, calibration table, ``clk_axi``, the ungated registers) and of
each spine SRAM against the partitions' mean flop arrival at the slow
corner, then resizes, removes or adds stages at the branch root, legalizes
them, and routes only the nets that it touched. A branch that is late can
only lose delay at its root. Where a branch stays late by more than
0.10 ns, as the datapath branch and the point FIFO's clock pins did on the
floorplan of section 10.3, each of the four partition branches gets the
same delay cell ahead of its branch buffer instead, and the other branches
are sized to the later target. The passes repeat until every branch lies
within 0.10 ns of the partition flops, for at most three edits, and the
flow stops when one is still outside. Branches are sized towards 0.03 ns
after the partition flops, because delay cells lose more of their delay at
the fast corner than the partition's buffers do. At the fast corner each
branch must stay on the same side of the partition flops as at the slow
corner or within 0.10 ns of them. While an ECO routes, the trunk and the
partition branches, the nets with the double-width rule, are held fixed, so
that the router cannot move them.

The balance is judged flat, with both levels' extracted parasitics: the
mean arrival of each top branch and of each spine SRAM's clock pins must lie
within 0.10 ns of the mean arrival at the flops of the four partitions at the
slow corner, and at the fast corner on the same side of it or within 0.10 ns
(``make clock-report``). The balance pass works from the flow's own
extraction, which reads the common trunk about 0.05 ns earlier than the flat
extraction; its arrivals are compared with each other only.

12.3 Partition latency budget
-----------------------------

After the partition's clock tree is built and extracted, its latency from the
clock pin to its flops and SRAM clock pins is written into the partition
budget file (``constraints/hist_chan_budget.tcl``, generated by the partition's
clock tree stage) as a minimum and a maximum over those pins and a mean over
the flops, at the slow and at the fast corner. The latency is taken with the
clock pin driven by the top's branch buffer (sg13g2_buf_16), from that
buffer's output, and not by the partition's driver for unknown neighbours
(sg13g2_buf_4): with that driver the clock took 0.17 to 0.20 ns from the pin
to the first tree cells at the slow corner, against 0.04 to 0.07 ns with the
branch buffer, and the budget put the partition flops about 0.13 ns later
than flat timing does. The slow maximum must be at most 2.4 ns, and the
maximum less the minimum at most 0.30 ns at each corner. The top's clock tree
step and balance pass read the file and take each partition as its branch
buffer's arrival plus that latency.

The tree builder can hang a leaf buffer on a far driver of its level while a
sibling of that driver, with the same parent, stands beside it. The first
routed partitions of the third pass had two such leaves of the filter 300 um
from their driver, which made their 16 flops the latest of the partition and
its spread 0.302 ns. Before the ECO, each leaf whose latest sink arrives
more than 0.25 ns after the partition's earliest sink at the slow corner is
moved to a sibling of its driver at less than half the distance, where that
sibling has room under the fanout limit of 8 (its dummy loads give way), and
the changed nets are routed again (``eco/hist_chan_leaves.tcl``). The top's
constraints do not read it: the partition's Liberty views carry its clock
latency in their arcs.

13. Idle power
==============

In idle (mirror flyback and gaps between frames) the sequencer closes the root
gates of the four partitions and of the top datapath once the last record has
left, and the SRAMs are disabled. What stays clocked is given in the
following table.

==================================================  ====================================
Unit                                                Clock in idle
==================================================  ====================================
Partitions and their SRAMs                          stopped
TDC lanes, mapper, fan-out, merger, point FIFO      stopped
Calibration table                                   stopped, runs for a window access
Tracker, sequencer, core registers                  running
AXI4-Lite slave and register file (``clk_axi``)     running
Clock trunk, root gates, reset synchronizers        running
==================================================  ====================================

Standard-cell power in idle must be at most 15% of its value at full load. As
a first estimate, about 1,000 of some 20,000 flops stay clocked, and the trunk
adds a handful of large buffers, so idle power is expected at 5 to 8% of full
load.

Both figures are taken from the routed flat design at the typical corner with
extracted parasitics, using the activity of two testbench runs. The workload
run gives full load over a window of sustained input, one photon per lane per
cycle across full lines. The idle run gives idle over a window that starts 100
cycles after ``STATUS`` shows idle and lasts at least 10 us, with encoder
samples arriving every microsecond and the AXI4-Lite master polling
``STATUS``. The SRAM macros are left out of both figures.

14. Verification
================

The function is checked by the self-checking top-level testbench, which
holds its own model of sections 1 to 8 and of *Histogrammer: ports and
registers*, and by the Python reference model. The partition is tested where
it stands, by the top's testbench. The testbench runs are given in the
following table. Every run passes on the RTL, also from a start with every
flop at 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``+test=workload``
     - One photon per lane per cycle over a full line of 16 columns. Prints
       ``photons_per_cycle`` and ``close_latency_cycles`` and gives the
       full-load activity over its sustained window.
   * - ``+test=idle``
     - Flyback with mapping enabled and a gap between frames with AXI4-Lite
       polling. Gives the idle activity over its idle window.
   * - ``+test=collide``
     - One constant bin across back-to-back closes, saturated plateaus,
       full-scale taps and tied peaks.
   * - ``+test=sweep``
     - Encoder noise on a decelerating sweep, spacing drops and a reversal
       inside the field.
   * - ``+test=edges``
     - A field of two columns, clamped ``COLUMNS``, first and last columns
       and an early end by flyback, with the close latency of the last two.
   * - ``+test=remap``
     - Mapping disabled and enabled again in mid-frame and right after a
       close.
   * - ``+test=backpressure``
     - ``m_axis_tready`` held low until the FIFO is full and columns are
       dropped, then released, and random ready.
   * - ``+test=core_reset``
     - Core resets while records stream, in a drain and at stepped times,
       an access in the first cycle after each, and a pending window access
       cancelled.
   * - ``+test=axi_reset``
     - AXI resets during a write and a window read, the frame continuing,
       and the first access after the release.
   * - ``+test=calib``
     - Table load and read-back, strobes, accesses while mapping and in a
       core reset, a window read and write together, a frame on one lane,
       and test mode.

The read-modify-write pipeline and the bank role swap are model-checked in
Murphi, as given in *Histogram bank: model checking*. Both models pass, and a
wrong variant of each fails.

The installed sign-off command checks each level. The project's own scripts
cover the rest, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script (make target)
     - Pass condition
   * - Scan shift simulation (``scan-shift``, ``scan-shift-top``)
     - A pattern shifted through each chain at 25 MHz comes out unchanged
       after exactly the chain length.
   * - Four-state reset simulation (``reset-xsim``)
     - After both resets, no control output is unknown and no data output is
       unknown while its valid is high (Icarus).
   * - Masking checks (``masking-checks``, in CI)
     - Every testbench run passes with checkers bound into the design: a bank
       SRAM read at the edge of a write to its word is forwarded over, a bank's
       drain term of ``st_busy`` is always covered by the other bank or the
       readout, the second peak is valid only after a load since reset, and
       the table read register equals an always-open gate's wherever it is
       used (Verilator).
   * - Flat timing (``flat-timing``)
     - No setup or hold violation across both levels, at the slow and fast
       corners, in modes ``func`` and ``shift``, with the extracted
       parasitics of every instance.
   * - Clock report (``clock-report``, ``clock-report-partition``)
     - Insertion and skew per partition and SRAM within sections 12.2 and
       12.3.
   * - Hold-buffer area (``hold-area``)
     - Hold buffers under 10% of the standard-cell area at each level.
   * - Idle power (``idle-power-chan``, ``idle-power``)
     - Idle standard-cell power at most 15% of full load, from sign-off power
       runs of the ``workload`` and ``idle`` runs on the final netlist.
   * - Floorplan check (``chan-check``, in CI, and ``top-check``)
     - Utilization, outline, SRAM orientation and halos, pin edges, chains
       and routing layers of the placed partition as in sections 10 and 11.
       On the placed top, the channel between every pair of adjacent
       partitions (at most 40 um), the spine height and the distance of each
       partition clock pin from the die centre, as in section 10.3.
   * - Port registers (``top-port-report``)
     - Lists the distance from every top port to its first or last register
       on the placed top. Ports more than 100 um away are listed with their
       group (section 10.3).

The results of these scripts and of the sign-off runs stand in the run
records, and each miss stands in the list of open items with its figure.

15. The 125 MHz grade
=====================

15.1 What changes
-----------------

The 125 MHz grade is the block closed at an 8.00 ns core clock at the slow
corner. It has the release's function, outlines, ports and pin positions,
so that it drops into the same floorplan. Its levels are ``hist_chan_125``
and ``hist_top_125``, with the release's module, clock, mode and port
names. It is synthesized from the release's sources, and any change of its
own is a patch on a copy of them. The changes are given in the
following table.

=============================================  ============  ============
Quantity                                       115 MHz       125 MHz
=============================================  ============  ============
``clk`` period                                 8.70 ns       8.00 ns
``clk_axi`` period                             17.40 ns      16.00 ns
Encoder interval at 1 MS/s                     115 cycles    125 cycles
Column drain, 512 cycles                       4.45 us       4.10 us
Close latency bound, 550 cycles                4.79 us       4.40 us
Standard-cell power at full load (estimate)    97.1 mW       105.6 mW
=============================================  ============  ============

Every bound stated in cycles (the close latency of section 8, the
throughput of at least 4.0 photons per cycle, ``READY_LAG``) stays as it is,
and so takes 8% less time. The drain of a column still ends inside the 5 us
dwell of a column. The tracker measures the encoder interval and holds up to
4,095 cycles, so the longer interval needs no change. Scan shift stays at
25 MHz (40 ns).

The power estimate scales the standard-cell power at full load of release
1.2 (7.77 of 97.07 mW in idle, ``make idle-power``) by the clock ratio 8.70 /
8.00, since leakage is below 0.01 mW. Idle power scales by the same ratio,
so its share of full load stays near 8%. Static IR drop rises in
proportion: from 0.13% in the partition and 0.10% at the top (release 1.1
sign-off) to about 0.14% and 0.11%, against shares of 2.0% and 1.0%.

What does not change: the uncertainties (0.26 ns setup, 0.05 ns hold), the
port delays in ns at the top, the clock targets of section 12.2 (insertion
5.1 ns, skew 0.7 ns), the hold-buffer and idle power targets, the IR drop
shares, the cell ceilings and the outlines.

15.2 Partition port budget
--------------------------

The grade keeps the delays outside the partition of section 10.3 (3.5 ns
for inputs, 4.8 ns for outputs, minimum delays 0.10 ns and 0), because the
top's side of those paths does not scale with the period. The partition then
has 8.00 - 0.26 - 3.50 = 4.24 ns from pin to register. Of this, the
register's setup (about 0.39 ns) and the derate of the clock against the
mean arrival (about 0.14 ns) leave 3.72 ns for the data path. From register
to pin it has 8.00 - 0.26 - 4.80 = 2.94 ns, and the partition's own side of
the record and status outputs took 0.81 to 1.04 ns in release 1.2. Both
budgets are written with the partition's clock latency into the grade's
budget file (``constraints/hist_chan_125_budget.tcl``).

The worst port path of release 1.1 ran from ``pt_ready`` to the point
output's record registers in 4.03 ns. Of this, 0.74 ns was a hold delay cell
at the pin and 2.21 ns five ``sg13g2_buf_1`` placement buffers in series that
fan the ready out to 36 loads. No sign-off hold check needed the delay cell:
without it the path keeps +0.34 ns of hold at the fast corner. The flow's
hold repair after the clock tree put it there, with a margin of 0.12 ns on
placement estimates, where the record registers' leaves arrived about
0.2 ns after the register that the port budgets refer to.

The partition's clock latency budget stays at 2.4 ns at the slow corner with
a spread of 0.30 ns at each corner. The spread is set by the 0.30 ns that
sign-off allows port registers around their mean, which does not scale with
the period, and the insertion by the top's 5.1 ns, which is unchanged.

15.3 Timing at 8.00 ns
----------------------

The figures of this section were taken from the release layouts timed again
at 8.00 ns, at the slow corner with the sign-off derates, before the grade
was built. The read path of the bank SRAMs is given in the following table.
It differs from section 9.3 by the buffer that the partition's ECO puts at
each long SRAM output, and by a longer clock path that the SRAM and its read
register do not share.

======================================  ==========
Term                                    2P 512x32
======================================  ==========
Clock period                            8.00 ns
Setup uncertainty                       -0.26 ns
Access time, derated                    -6.94 ns
Output buffer and wire                  -0.21 ns
Register setup                          -0.34 ns
Derate of 1.25 ns unshared clock path   -0.15 ns
Slack                                   0.11 ns
======================================  ==========

The point FIFO's read path had 0.25 ns and the calibration table's 1.69 ns.
The bank SRAM clock pins therefore have a window of about 0.24 ns: the read
path wants them earlier, and the write of the read-modify-write loop into
``A_DIN`` (0.13 ns at 8.00 ns) wants them later. The loop itself, from the
write register through the compare, the forward mux and the saturating add
back to the write register, had 0.51 ns.

Three more paths missed 8.00 ns in release 1.2's layouts, as listed in the
following table.

=================================================  =========  ==============================
Path                                               Slack      Closed by
=================================================  =========  ==============================
``m_axis_tready`` to the merger's queue and        -0.31 ns   the change of section 15.4
output registers
Filter coefficient to a product register           -0.07 ns   synthesis and repair at 8.00 ns
``column_dropped`` to the 32-bit drop counter      -0.12 ns   synthesis and repair at 8.00 ns
=================================================  =========  ==============================

At the slow corner, ``m_axis_tready`` arrives 4.30 ns after the mean clock
arrival. Setup (0.36 ns) and the derate of the 2.7 ns clock insertion
between the register that the budget refers to and the merger's registers
(about 0.21 ns) leave 2.87 ns from the port to a register input, and the
path took 3.18 ns. Paths from ``clk`` to ``clk_axi`` registers have one core
cycle, 8.00 ns, as before, and the worst of them had 0.66 ns. Hold checks
are made at the same edge in both directions, so they do not depend on the
period.

The partition's hold slack of +0.031 ns at the fast corner in release 1.1
was at a bank SRAM address input. The partition's ECO repairs hold to
0.05 ns in the flow's extraction, and sign-off read the SRAM input 0.02 ns
worse. Those inputs have over 2 ns of setup slack, so the grade's ECO
repairs hold to 0.10 ns.

15.4 Change of the point merger
-------------------------------

Placement, sizing and buffering could not close the ``m_axis_tready`` path
in the grade's own top at 8.00 ns. The placed top missed by 1.13 ns with
ideal clocks. Repair on the placed database reached +0.03 ns with ideal
clocks, which leaves nothing for the derate of the clock tree. After the
clock tree and the flow's repair, 222 endpoints missed by up to 0.69 ns, all
of them in the merger and fed by the port (*125 MHz grade closure*,
section 2).

The grade therefore changes the merger's logic and nothing else. Every
decision that depends on the stream being free (a bypass to the output
register, a queue pop, a FIFO write, a buffered or assembled record moving
to the output register, and the counts that follow from them) is formed
twice, once for a ready stream and once for a stalled one, and
``m_axis_tready`` only selects between the two. The select is a module of
its own (``late_select``), which hierarchical synthesis keeps, so the port
enters the logic at its last gate. The registers, their names and every
output in every cycle are those of the release. The change is
``eco/grade125/rtl.patch``.

15.5 Verification of the grade
------------------------------

The grade runs the release's testbench, unchanged, at 8.00 ns. It gives
4.0 photons per cycle and a close latency of 542 cycles, as the release
does. A yosys proof shows the changed merger equal to the release's in
every output and register (``make grade-equiv``). A second testbench of the
grade, ``tests/grade/hist_tb_125.sv``, runs the same testbench with encoder
samples every 125 cycles (``make grade-bench``). Sign-off, flat timing, the
clock report, hold-buffer area, idle power, scan shift, the reset
simulation, the floorplan check and the hand-off views apply to the
grade's layouts as to the release's; the release record of release 1.4
gives which of them have been run and their results.

15.6 Implementation of the grade
--------------------------------

The grade is built by the release flow with settings of its own
(``flow/hist_chan_125/config.mk``, ``flow/hist_top_125/config.mk``); the
release's results do not change with them. Three causes were found and
fixed on the way to 8.00 ns (*125 MHz grade closure*, sections 4 to 6):

- Buffers that placement repair adds to a bank belong to no placement
  group, so the bank's exclusive region kept them out, and legalization
  took them to the far side of the bank's inner SRAM. In the grade every
  bank cell outside its channel is moved back into it before legalization
  (``CHAN_BANK_STRAYS``).
- Sign-off extracts the slow corner with 1.12 times and the fast corner
  with 0.88 times the nominal wire capacitance, and the flow had used the
  nominal values at both. The grade's estimates, its ECOs, its clock budget
  and its partition views use sign-off's factors (``RC_CORNER_SCALE``,
  ``ECO_RC_SCALE``, ``CHAN_VIEWS_RC_SCALE``).
- The top repairs to a setup margin of 0.30 ns, the partition's ECO repairs
  hold to 0.10 ns, and the partition's ECO runs on twelve threads and
  routes again the nets that its first routing leaves in violation.
