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

7. The 125 MHz grade
====================

7.1 Survivors
-------------

The grade's mutant check (``signoff/hist_top_125.toml``, on the grade's
sources) also ends 25 of 30 caught in the draw over all modules, against 26
needed. The grade's patch changes only the point merger and adds
``late_select``, so the draw falls on other sites than the release's. Four of
its five survivors are release mutants under new numbers, and only 13 is
new. Release survivor 19 is not in the grade's draw. The survivors are given
in the following table.

======  =======  ==================================================================================
Number  Release  Change
======  =======  ==================================================================================
12      12       ``rtl/common/sram_2p_512x32.sv:27``: ``u_chan1.u_bank_even.u_mem0.clk`` inverted at
                 pin ``A_CLK`` of ``u_chan1.u_bank_odd.u_mem1.u_macro``
13      none     ``rtl/chan/hist_chan.sv:280``: ``u_chan3.ready_odd`` stuck at 1 in
                 ``ready_even & ready_odd``, in the logic of ``u_chan3.st_ready``
18      18       ``rtl/common/clock_gate.sv:12``: ``u_clock_reset.u_axi_gate.test_enable`` inverted at
                 pin ``SCE`` of ``u_clock_reset.u_table_gate.u_cell``
22      21       ``rtl/chan/hist_bank.sv:389``: ``~other_free`` stuck at 0 in ``pending | ~other_free``,
                 in the logic of ``u_chan0.u_bank_even.busy``
28      28       ``rtl/chan/peak_finder.sv:194``: ``u_chan2.u_peak.top1_strength`` is never reset
======  =======  ==================================================================================

The grade does not change the RTL of 12, 18, 22 and 28, so section 2 holds
for them as written, 22 under its release number 21.

7.2 What the ports can show
---------------------------

**13.** ``st_ready`` of a partition is registered from the ready terms of its
two banks, each the inverse of the bank's ``sweeping``. The sequencer samples
the four ``st_ready`` bits, and their AND allows the frame start and the end
of a flush and is ``STATUS`` bit 2. The mutant makes ``st_ready`` of
partition 3 follow the even bank alone, so it can differ only in a cycle in
which the even bank has left the reset sweep and the odd bank has not. No
such cycle exists. Both banks are reset by the same ``core_rst_n``, which
sets ``sweeping`` and clears ``drain_addr`` in both. No close is taken while
a bank sweeps (``take = close & ~sweeping``), so ``pending`` stays low, no
swap happens and ``drain_read`` stays low. ``drain_addr`` therefore counts
the same 512 steps in both banks, and both clear ``sweeping`` at the same
edge. The mutant cannot change a port for any input, so no better test can
catch it.

A scratch proof outside the checkout confirmed this: two ``hist_bank``
instances with independent inputs and one reset, ABC ``pdr``. It proved the
two ready terms equal in 10.9 s, with its invariant found at frame 480, close
to the 512 cycles of the sweep. With the odd bank released one cycle later,
``bmc3`` found the difference in frame 513. The sign-off proofs, on the
whole top's cone under a 20 s limit, do not reach that depth.

**22.** The mutated ``busy`` loses its drain term (``~other_free``), which is
high from the cycle after a swap until the clear write after the last drain
read. It can change ``st_busy`` of partition 0 only in a cycle in which that
term is high while ``pending``, ``busy`` of the odd bank and the readout
arbiter's ``busy`` are all low. A close is pushed into the arbiter when it is
taken, no later than its swap, so ``level`` is nonzero from the cycle after
the swap until the grant, and ``reserved`` holds from the grant until
``report_done``. The report ends only after the last drained word has passed
the filter and the peak finder, which is later than the clear write two
cycles after the last read. In and right after the reset sweep both banks
write clear words in step, so the odd bank's own drain term covers the even
bank's. As for 13, no input sequence shows the mutant at a port.

7.3 Masking checks
------------------

With the grade's design file (``make GRADE=125 masking-checks``, or
``MASKING_ARGS="--design designs/hist_top_125.json"``),
``scripts/masking_checks.py`` binds the checkers of
``tests/masking_checks.sv`` as for the release, and in addition those of
``tests/grade/masking_checks_125.sv``. Its checker ``chan_ready_check``,
bound into every partition, holds the claim for 13: in every cycle out of
reset the two bank ready terms are equal. The claim for 22 is the one that
``chan_busy_check`` holds for the release's 21. Every run of the grade must
also report from the checkers in the two mutated instances
(``u_chan3.u_ready_check`` and ``u_chan0.u_busy_check``), and a run without
either line fails. The release design files bind and require nothing new.

The patches of ``tests/cases/`` name their files from ``rtl/``. The scripts
now apply them in the folder of the run-time copy that holds ``rtl/``, so
they also apply to the patched copies of ECO 1 and of the grade, which lie
under ``build/``.

The figures of the passing run (``--jobs 4``) are given in the following
table.

===================================  ============================================================
Checker                              Eleven runs
===================================  ============================================================
Bank ready terms, four partitions    822,952 cycles compared, 57,652 in the reset sweep, 0 misses
Partition busy, four partitions      482,288 drain-term cycles covered (120,571 in partition 0),
                                     0 misses
Bank forwarding, eight banks         64,497 read-during-write words forwarded over, 0 misses
Second peak, four partitions         281,949 cycles valid, 251,855 not yet loaded, 0 misses
Table read register                  179,511 cycles used, 9,197 unused and unlike, 0 misses
===================================  ============================================================

Each check of the grade was seen to fail on a bad input, as given in the
following table. The first patch is new.

=================================  ===========================  ==========================================
Bad input                          Run                          Result
=================================  ===========================  ==========================================
``masking_sweep_skew.patch``       ``test=idle``,               ready terms differ in all four partitions
                                   ``test=core_reset``          (2 and 17 cycles in each), drain term
                                                                alone as well, bench passes
``masking_busy_level.patch``       ``test=collide``             drain term alone in all four partitions,
                                                                bench fails
Required checker renamed to        ``test=idle``                ``no report from u_chan4.u_ready_check``
``u_chan4.u_ready_check``
=================================  ===========================  ==========================================

The sweep patch releases the odd bank from reset one cycle after the even
bank. The bench passes with it, so only the checkers see it. The renamed
checker was a scratch change of the script's table, not kept.

7.4 Longer proofs
-----------------

With ``patience = 12`` in a run-time copy of the configuration, the mutant
check ran 248.6 s and left the same five survivors, and the same three in
the control draw (90, 94, 97). Its proof logs show two cases. For 12 and 18 the proof has no latches once the SRAM macro and the
clock gate cell are cut out, and its combinational check is satisfiable at
once. For 13, 22 and 28 the proof was stopped at its 20 s CPU limit and left
an empty log. The run at the default patience (278.1 s) read an earlier
version of the grade's merger patch. The survivors do not lie in the merger,
and the ``patience = 12`` run, on the current sources, gives the same five.
The key was not kept in ``signoff/hist_top_125.toml``.

7.5 Results
-----------

The masking checks before and after the grade's checkers are given in the
following table. The mutant figures do not change, because the checkers are
not part of the sign-off command's bench.

==================================  ==========================  ==========================
Figure                              Before                      After
==================================  ==========================  ==========================
Draw over all modules               25 of 30 (26 needed)        25 of 30 (26 needed)
Control draw                        17 of 20 (14 needed)        17 of 20 (14 needed)
Masking checks, grade               PASS, eleven runs, 245 s    PASS, eleven runs, 226 s
Masking checks, release 1.2 file    PASS, eleven runs           PASS, eleven runs, 242 s
Masking checks, release 1.1 file    PASS, ten runs              PASS, ten runs, 211 s
==================================  ==========================  ==========================

The grade's two passing runs took 226 s and 232 s at ``--jobs 4``, nearly
all of it the Verilator build. The release runs were built with one job each, beside two
others. The grade's mutant check stays OPEN on its bar, with its open item
under ``hist_top_125:mutants:all``. The sign-off command was not run again,
since no RTL changed.
