.. ===========================================================================
.. interface.rst : ports, registers and record format
.. ===========================================================================

=====================================
Histogrammer: ports and registers
=====================================

1. Top-level ports
==================

The ports of ``hist_top`` are listed in the following table. Directions are
seen from the block. Port budgets count from the mean clock arrival at the
registers.

=====================  =====  ===  ========  =====  ==========================================
Port                   Width  Dir  Clock     Edge   Function
=====================  =====  ===  ========  =====  ==========================================
clk                    1      in             west   core clock, 115 MHz
rst_n                  1      in   async     west   core reset, active low
rst_axi_n              1      in   async     west   AXI domain reset, active low
tdc_valid              4      in   clk       west   photon valid, one bit per lane
tdc_ready              4      out  clk       west   photon ready, one bit per lane
tdc_stamp              64     in   clk       west   lane i timestamp in bits 16i+15:16i
enc_valid              1      in   clk       west   encoder sample valid (no ready)
enc_angle              16     in   clk       west   encoder sample
m_axis_tvalid          1      out  clk       east   point stream valid
m_axis_tready          1      in   clk       east   point stream ready
m_axis_tdata           64     out  clk       east   point record (section 4)
m_axis_tlast           1      out  clk       east   last record of a column
s_axil_awvalid         1      in   clk_axi   east   write address valid
s_axil_awready         1      out  clk_axi   east   write address ready
s_axil_awaddr          12     in   clk_axi   east   write byte address
s_axil_wvalid          1      in   clk_axi   east   write data valid
s_axil_wready          1      out  clk_axi   east   write data ready
s_axil_wdata           32     in   clk_axi   east   write data
s_axil_wstrb           4      in   clk_axi   east   write byte strobes
s_axil_bvalid          1      out  clk_axi   east   write response valid
s_axil_bready          1      in   clk_axi   east   write response ready
s_axil_bresp           2      out  clk_axi   east   OKAY (0) or SLVERR (2)
s_axil_arvalid         1      in   clk_axi   east   read address valid
s_axil_arready         1      out  clk_axi   east   read address ready
s_axil_araddr          12     in   clk_axi   east   read byte address
s_axil_rvalid          1      out  clk_axi   east   read data valid
s_axil_rready          1      in   clk_axi   east   read data ready
s_axil_rdata           32     out  clk_axi   east   read data
s_axil_rresp           2      out  clk_axi   east   OKAY (0) or SLVERR (2)
s_axil_phase           1      out  clk       east   high in the clk cycle that ends with a clk_axi rising edge
scan_en                1      in   clk       west   scan shift enable
test_mode              1      in   static    west   test mode, bypasses reset synchronizers
scan_in                10     in   clk       west   scan chain inputs
scan_out               10     out  clk       west   scan chain outputs
=====================  =====  ===  ========  =====  ==========================================

Chains 2i and 2i + 1 run through partition ``u_chan<i>``. Chains 8 and 9 are
the top's own.

2. Partition ports
==================

The ports of ``hist_chan`` are listed in the following table. Every output
comes from a register, and every input is registered at the partition edge
except three. ``pt_ready`` enables the output registers directly, because a
registered ready would transfer a record twice, and the merger drives it from a
register. ``test_mode`` is static. ``scan_en`` and ``scan_in`` reach the scan
flops once the chains are stitched.

=================  ====================  ===  ============================================
Port               Width                 Dir  Function
=================  ====================  ===  ============================================
clk                1                     in   gated core clock
rst_n              1                     in   synchronized core reset, active low
ph_valid           1                     in   photon valid
ph_bin             10                    in   range bin
ph_weight          8                     in   weight w of the upper column
ph_parity          1                     in   parity of the lower column g - 1
ph_lower_en        1                     in   lower share enabled
ph_upper_en        1                     in   upper share enabled
col_close          1                     in   column close, one cycle
col_index          10                    in   index of the closing column
cfg_threshold      24                    in   peak threshold (shadow)
cfg_coef           8 * FILTER_TAPS       in   filter coefficients, byte k is h[k] (shadow)
pt_valid           1                     out  column report transfer valid
pt_ready           1                     in   column report transfer ready
pt_data            64                    out  record, channel and last bits zero
pt_count           2                     out  records in this column report (0 to 2)
pt_last            1                     out  last transfer of this column report
st_ready           1                     out  reset sweep done
st_busy            1                     out  a close is pending, a drain runs or a report waits
st_drop            1                     out  one cycle per dropped share
scan_en            1                     in   scan shift enable
test_mode          1                     in   test mode
scan_in            2                     in   scan chain inputs
scan_out           2                     out  scan chain outputs
=================  ====================  ===  ============================================

A column report is one or two transfers. A report with no record is one
transfer with ``pt_count`` = 0 and ``pt_last`` = 1, and its ``pt_data`` is
not used. Otherwise each record is one transfer, rank 0 first, every transfer
carries the same ``pt_count``, and the last has ``pt_last`` = 1. ``pt_valid``
stays high and the transfer stays unchanged until ``pt_ready``. A partition
produces one report per close, in close order.

3. Register map
===============

The registers are listed in the following table. Addresses are byte
addresses, accesses are 32 bits wide, and an address that is not listed reads
0 and ignores writes with an OKAY response. A write to a read-only register
is ignored with an OKAY response. The domain column says which reset clears
a register.

=======  ===============  ====  ======  ==========  ==================================================
Offset   Name             Type  Domain  Reset       Fields
=======  ===============  ====  ======  ==========  ==================================================
0x000    ID               RO    --      0x48535431  design identifier
0x004    CONTROL          RW    core    0x0         bit 0 MAP_ENABLE
0x008    STATUS           RO    core    0x0         bit 0 frame running, 1 readout busy (a close
                                                    pending, a partition draining or reporting a
                                                    column, or a record still inside the top),
                                                    2 partitions ready, 3 core in reset, 4 idle
                                                    (gates closed), 5 calibration access pending,
                                                    6 STREAM_STALLED
0x00C    FIELD            RW    AXI     0x40        bits 9:0 COLUMNS, 2 to 1022
0x010    THRESHOLD        RW    AXI     0x400       bits 23:0
0x014    COEF_LO          RW    AXI     0x01010101  h[0] to h[3], h[k] in bits 8k+7:8k
0x018    COEF_HI          RW    AXI     0x01010101  h[4] to h[7]; taps at or above FILTER_TAPS unused
0x020    FIRE_OFFSET0     RW    AXI     0x0         bits 15:0, lane 0 (0x024, 0x028, 0x02C lanes 1 to 3)
0x030    CAL_ADDR         RW    AXI     0x0         bits 7:0, table entry of the window
0x034    CAL_DATA         RW    AXI     --          window onto the calibration table
0x040    RANGE_DROPS0     RO    core    0x0         lane 0 photons outside 0 to 1023 (0x044 to 0x04C lanes 1 to 3)
0x050    COLUMN_DROPS     RO    core    0x0         columns dropped by the merger
0x054    BUSY_DROPS       RO    core    0x0         shares dropped by the banks, all partitions
0x058    SPACING_DROPS    RO    core    0x0         photons dropped while a crossing waits
0x05C    FRAMES           RO    core    0x0         frames started
0x060    POINTS           RO    core    0x0         records sent on the point stream
=======  ===============  ====  ======  ==========  ==================================================

Bits that the table does not list read 0. Counters are 32 bits and wrap.
Write strobes act as a byte mask on every RW register. Out-of-range
``COLUMNS`` values are stored as written and used clamped to 2 to 1022. From
the end of a core reset until the partitions' reset sweep ends, ``STATUS``
bit 1 reads 1 and bit 4 reads 0, so ``STATUS`` reads 0x02 unless a
calibration access is pending.

Cycles and edges are counted as in the specification, section 3. The
response of a register access is loaded at the ``clk_axi`` edge after the
one that completes its request (the AR handshake, or the later of the AW and
W handshakes), except for a ``CAL_ADDR`` write that waits (section 5). A
write to a register of the AXI domain takes effect at that edge, and a
register read returns the values that the registers hold in the core cycle
that ends with it. In idle with no wake due and while flushing, the
response of a window access is loaded at the third ``clk_axi`` edge after
the one that completes its request, or at the sixth at most when it waits
for a window access in the other direction.

A write to ``CONTROL`` acts two cycles after its B handshake. If the
handshake completes at edge t, ``MAP_ENABLE`` holds the written value from
cycle t + 2 on, so a disable ends a running frame in cycle t + 2
(specification, section 4.4). While the core is in reset (``STATUS``
bit 3), a write to ``CONTROL`` is answered SLVERR and leaves ``MAP_ENABLE``
unchanged.

A counter includes its event at most 10 cycles after it. For a photon
transferred on its lane in cycle t, ``RANGE_DROPS`` includes it from cycle
t + 3, ``SPACING_DROPS`` from t + 6 and ``BUSY_DROPS`` a dropped share of it
from t + 10. ``POINTS`` includes a record transferred on the point stream in
cycle t from cycle t + 2. ``FRAMES`` includes a frame from cycle ts + 6
(specification, section 4.4), in which ``tdc_ready`` rises, and
``COLUMN_DROPS`` includes a column 2 cycles after the merger drops it.

``STATUS`` bit 6 (``STREAM_STALLED``) is a sample, not a sticky flag. It
reads 1 when, in the core cycle that ends with the ``clk_axi`` edge that
loads the read response, ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0,
so that the record is not taken at that edge, and 0 otherwise. A stall begins at the first edge at which a record is not
taken and ends at the edge that takes it. Bit 1 stays 1 while a record is
inside the top, so a point stream held back by the receiver reads bits 1
and 6 both at 1, and a readout stuck inside the block reads bit 1 at 1 and
bit 6 at 0. The stream is idle in core reset (while bit 3 reads 1) and until
the partitions' reset sweep ends, so the bit reads 0 then. An AXI reset does
not act on it: the first read after an AXI reset alone samples the stream as
any other read does.

While ``s_axil_rvalid`` is low, ``s_axil_rdata`` and ``s_axil_rresp`` hold
the last read response, and while ``s_axil_bvalid`` is low, ``s_axil_bresp``
holds the last write response. An AXI reset sets them to 0.

4. Point record
===============

The record format on ``m_axis_tdata`` is given in the following table.

======  =========  ==========================================================
Bits    Field      Meaning
======  =========  ==========================================================
9:0     bin        range bin b of the peak
19:10   column     column index
21:20   channel    receiver channel (partition) 0 to 3
22      rank       0 for the stronger peak of the channel's column, 1 for the other
23      last       1 on the last record of the column, equal to m_axis_tlast
39:24   intensity  x[b - 1] + x[b] + x[b + 1]
63:40   strength   filter output y[b]
======  =========  ==========================================================

A column's records leave in channel order and rank order, as one AXI4-Stream
packet closed by ``m_axis_tlast``. Columns leave in close order. A column
without any record sends no packet.

While ``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` hold
the last record sent. A core reset sets both to 0.

5. Requests that meet
=====================

The outcome wherever two requests can meet on one resource is given in the
following table.

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Two updates to one SRAM word in flight (RMW)           stage M forwards the newest matching write, so every
                                                       share is counted once
Updates on both sides of a bank swap, one word         compare includes the SRAM select, no forwarding
Close and photon in the same cycle                     the close first, the photon goes to the new columns
Close while the bank's other SRAM drains               swap waits, shares to that bank dropped and counted
Window access while mapping runs or core in reset      SLVERR, no SRAM cycle
Window access while the sequencer flushes              served during the flush, as in idle
CAL_ADDR write while a window read waits               the write waits until the read is answered, the
                                                       read uses the old address, and CAL_ADDR then takes
                                                       the written value
CAL_ADDR write and window read completed at one edge   the write first, the read uses the written address
CONTROL write while the core is in reset               SLVERR, MAP_ENABLE unchanged
Mapping starts or core reset during a pending access   access cancelled, SLVERR, CAL_ADDR unchanged; a
                                                       core reset that begins after the SRAM cycle and
                                                       before the response also gives SLVERR with
                                                       CAL_ADDR unchanged; a write has then been made
Window read and window write both pending              the write first
Register read and write of one register, same edge     the read returns the old value
STATUS read where a stall begins                       bit 6 reads 1
STATUS read where a stall ends                         bit 6 reads 0, the record is taken at that edge
STATUS read at the edge raising m_axis_tvalid          bit 6 reads 0, and 1 at a later edge while the record waits
FIFO write and read                                    never one word at the same edge (two free words rule)
FIFO without room for a column                         the whole column dropped and counted
Core reset in mid-transfer                             stream and photon ports idle, AXI port continues
AXI reset in mid-transfer                              AXI access lost without response, frame continues
Early frame end (disable or flyback)                   lower open column closed, then the upper one
=====================================================  ====================================================
