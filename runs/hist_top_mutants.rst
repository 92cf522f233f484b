.. ===========================================================================
.. hist_top_mutants.rst : surviving mutants of the top's draw
.. ===========================================================================

=====================================
Top-level mutant survivors
=====================================

1. Survivors
============

The top's mutant check ends 25 of 30 caught in the draw over all modules,
against 26 needed, and is the only open bar of the top's sign-off. The same
five mutants survive every run of that draw, each with the verdict
``survived`` and no run in ``mutants/mutants.csv``. They are listed in the
following table, as the sign-off command reported them.

======  ================================================================================================
Number  Change
======  ================================================================================================
12      ``rtl/common/sram_2p_512x32.sv:27``: ``u_chan1.u_bank_even.u_mem0.clk`` inverted at pin ``A_CLK``
        of ``u_chan1.u_bank_odd.u_mem1.u_macro``
18      ``rtl/common/clock_gate.sv:12``: ``u_clock_reset.u_axi_gate.test_enable`` inverted at pin ``SCE``
        of ``u_clock_reset.u_table_gate.u_cell``
19      ``rtl/top/hist_top.sv:166``: ``u_regs.window_gate`` stuck at 1 in
        ``lookup_enable || window_gate``, in the logic of ``u_clock_reset.table_enable``
21      ``rtl/chan/hist_bank.sv:389``: ``~other_free`` stuck at 0 in ``pending | ~other_free``, in the
        logic of ``u_chan0.u_bank_even.busy``
28      ``rtl/chan/peak_finder.sv:194``: ``u_chan2.u_peak.top1_strength`` is never reset
======  ================================================================================================

2. What the ports can show
==========================

Each survivor was followed from its change to every top port, in every
cycle, valid or not. None reaches a port.

**12.** The write port of one bank SRAM takes its address and data on the
falling edge, half a cycle early. Its pins come from flops of the partition
clock, so the same word is written. Only a read of that word at the edge of
the write returns the new word instead of the old. Such a read is always an
update read two stages behind the write, and stage M then forwards the
write instead of using the SRAM word. A drain read never meets a write to its
word, and no word is read before the reset sweep has rewritten all 512.
Reading a column after a gap gives the same word either way.

**18 and 19.** Both hold the calibration table's clock gate open. The SRAM
enable does not come from the gate, so the table makes the same accesses,
and an SRAM edge with the enable low changes nothing. The only extra load
is of the table read register ``entry``, from an SRAM output that has not
changed since the last access. ``entry`` therefore differs from the
design's value only after a core reset (the design holds 0) and after the
last lookup of a frame. The window read loads ``entry`` in its own cycle
before the response takes it, and the sequencer uses positions only after
its wake time of open-gate lookups, so no register read, point or drop
counter changes.

**21.** The drain term of a bank's ``busy`` is high from its swap until the
clear write after the drain. The readout arbiter's ``busy`` covers the same
cycles, from the close to the acceptance of the column report, and the one
cycle at the end of the reset sweep is covered by the other bank, which
sweeps in step. ``st_busy`` of the partition, ``STATUS`` bit 1 and the frame
start are therefore unchanged.

**28.** After a reset in mid-traffic the register keeps its old value until
the first peak found. It is compared only under ``top1_valid``, which is
reset and set only by a load of the top1 registers, and a rank 1 record
needs that valid. The partition shows the old value on ``pt_data`` once a
report of one record or none is taken, with ``pt_valid`` low, but the merger
takes ``pt_data`` only in a transfer, and ``m_axis_tdata`` comes from its own
output register, loaded only with records that were transferred.

3. Bench checks added
=====================

The bench did not check outputs that the design holds between transfers. It
now checks that ``m_axis_tdata`` and ``m_axis_tlast`` hold while
``m_axis_tvalid`` is low, and that ``s_axil_rdata``, ``s_axil_rresp`` and
``s_axil_bresp`` hold while their valid is low, each cleared only by its own
domain's reset. The sentences are now in *Histogrammer: ports and
registers*, sections 3 and 4. They describe the RTL's output registers as
designed, and the reference model, which works on records and responses, has
no state between transfers that disagrees.

None of the five survivors changes these outputs, as section 2 gives, so the
new checks leave the draw at 25 of 30. They caught control mutant 91
(``u_regs.read_wait`` stuck at 1 in the window read branch of
``s_axil_rdata``), which had survived the control draw:

.. code-block:: text

   91,control,caught,test=calib,"rtl/top/axil_regs.sv:463: u_regs.read_wait stuck at 1 ..."
   ERROR cycle 7702: s_axil_rdata or rresp changed while s_axil_rvalid is low (interface 3)

Each new check was seen to fail on a bad input, a patch in ``tests/cases/``
applied to a run-time copy of the RTL:

=============================  =================  ======================================================
Patch                          Run                Result
=============================  =================  ======================================================
``bench_stream_idle.patch``    ``test=workload``  BENCH FAIL, ``m_axis_tdata or tlast changed while
                                                  m_axis_tvalid is low``
``bench_rdata_idle.patch``     ``test=calib``     BENCH FAIL, ``s_axil_rdata or rresp changed while
                                                  s_axil_rvalid is low``
``bench_bresp_idle.patch``     ``test=calib``     BENCH FAIL, ``s_axil_bresp changed while
                                                  s_axil_bvalid is low``
=============================  =================  ======================================================

4. Masking checks
=================

Since no port can show them, the survivors stay open on the list of open
items under a ``tool:`` reason, and ``make masking-checks`` (in CI) stands in.
It builds the bench with the checkers of ``tests/masking_checks.sv`` bound
into the RTL and runs all ten bench runs. Each checker holds the claim of
section 2 that keeps a survivor from the ports, for every instance: every
bank SRAM read at the edge of a write to its word is an update read that
stage M forwards over, and no read comes during the reset sweep (12); the
table read register equals an always-open gate's wherever a window read or
the sequencer uses it (18, 19); a bank's drain term never holds ``st_busy``
alone (21); ``top1_valid`` is never set without a top1 load since the reset
(28). The figures of the passing run are given in the following table.

===================================  ==========================================================
Checker                              Ten runs
===================================  ==========================================================
Bank forwarding, eight banks         63,938 read-during-write words forwarded over, 0 misses
Partition busy, four partitions      471,968 drain-term cycles covered, 0 misses
Second peak, four partitions         277,760 cycles valid, 240,852 not yet loaded, 0 misses
Table read register                  176,095 cycles used, 8,470 unused and unlike, 0 misses
===================================  ==========================================================

Each checker was seen to fail on a bad input:

=================================  ===================  ============================================
Patch                              Run                  Result
=================================  ===================  ============================================
``masking_no_forwarding.patch``    ``test=collide``     forwarding misses in six banks
``masking_busy_level.patch``       ``test=collide``     drain term alone in all four partitions
``masking_top1_reset.patch``       ``test=core_reset``  ``top1_valid`` without a load, all four
``masking_window_gate.patch``      ``test=calib``       ``entry`` 00000000 used where an open gate
                                                        gives 29fb2f0c
=================================  ===================  ============================================

The bench itself passed with ``masking_top1_reset.patch``, so that bad input
is one that only the checker sees.

5. Longer proofs
================

The sign-off proofs do not decide the five. With ``patience = 12`` in a
run-time copy of the configuration, the mutant check ran 479 s and left the
same five undecided, as ``patience = 4`` had before. Its proof logs show why:
each proof call ran under a 20 s CPU limit (``prlimit --cpu=20``), as in
the run without the key, the property-directed proofs of 18, 19, 21 and 28 were still
widening their frames when stopped (the last lines at 10 to 16 s), and for
12 the miter fired in frame 0, with the SRAM cut out of the proof. The key
was not kept in ``signoff/hist_top.toml``.

6. Results
==========

The results before and after are given in the following table. The
"before" column is the ``patience = 12`` run on the previous bench, which
ends FAIL only because its run-time copy takes another name, under which no
open item is listed. The "after" column is the run of
``signoff/hist_top.toml`` with the new bench.

===============================  ==============================  ==============================
Figure                           Before                          After
===============================  ==============================  ==============================
Draw over all modules            25 of 30 (26 needed)            25 of 30 (26 needed)
Control draw                     16 of 20 (14 needed)            17 of 20 (14 needed)
Mutant check                     479 s at ``-j 2``               464 s at ``-j 2``, OPEN
Bench, ten runs                  PASS                            PASS
Masking checks                   none                            PASS, ten runs, 191 s
===============================  ==============================  ==============================

The top's sign-off stays OPEN on its mutant bar alone. The three control
survivors left (90, 94, 97, each a register without reset) were not studied
further, because the control bar passes. The whole sign-off was not run
again, since neither the RTL nor the layout changed.
