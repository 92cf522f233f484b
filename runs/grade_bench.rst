.. ===========================================================================
.. grade_bench.rst : 125 MHz grade bench at a 125-cycle encoder interval
.. ===========================================================================

==================================================
Grade bench at a 125-cycle encoder interval
==================================================

1. Bench
========

At 125 MHz the encoder delivers a sample every 125 cycles (*Angle-binned
point histogrammer: specification*, section 15.1), while the release 1.2
testbench sends one every 115 cycles (``encoder_period``, declared with an
initializer of 115) and has no plusarg to change it. The grade's testbench
``tests/grade/hist_tb_125.sv`` places the release testbench unchanged as
instance ``bench``, writes 125 into ``bench.encoder_period`` from an initial
procedure, and prints ``GRADE encoder interval 125 cycles`` from the value
that it reads back at the first clock edge. Nothing in the design is
written.

``scripts/grade_bench.py`` (``make grade-bench``) builds it with Verilator
5.046 (``--binary --timing``, timescale 1ns/1ps, the RTL and bench files of
``designs/hist_top_125.json``, the kit's SRAM models and the project's clock
gate model). The design file reads the grade's sources in
``build/grade125/src``, which are ECO 1's patched copy with the grade's own
patch, and ``--rtl`` replaces their ``rtl/`` folder with another copy. The
script runs the eleven plusargs entries of that design file, each
with ``+period_ns=8.0`` last, four at a time. A run passes when it exits with
0, its last line apart from Verilator's own ``$finish`` notices is
``BENCH PASS``, no line holds ``BENCH FAIL``, ``ERROR``, ``%Error``,
``%Fatal`` or a failed assertion, exactly one interval line shows 125 and
exactly one clock line shows the run's test at 8.00 ns. A crash, a time-out
(300 s for each run) or a missing line fails the run.

2. Order of initialization
==========================

The write from the wrapper holds only if the bench's declaration initializer
runs before initial procedures, as SystemVerilog requires. This was checked
on ECO 1's copy in three ways on Verilator 5.046, with scratch files outside the checkout
and the release testbench unchanged:

- The generated model sets ``encoder_period`` to 115 in ``_eval_static`` and
  to 125 in the first initial coroutine, which runs after it.
- A scratch top around the wrapper read ``encoder_period`` in its own initial
  procedure at time 0, before the wrapper's write, and got 115, not 0.
- The same scratch top counted the cycles between ``enc_valid`` pulses. The
  counts in the following table show that the bench's encoder uses the
  written interval, with the jitter that each test sets.

=========  ======================  ======================
Test       Release bench alone     Grade bench
=========  ======================  ======================
workload   114 to 116 cycles       124 to 126 cycles
sweep      112 to 118 cycles       122 to 128 cycles
=========  ======================  ======================

3. Runs
=======

On the grade's sources (working tree of commit 9cba066 with the grade's
files), every run passed:

.. code-block:: text

   $ python3 scripts/grade_bench.py
   Built hist_tb_125 on build/grade125/src (251.6 s)
   PASS  test=workload
   ...
   PASS  test=stall
   GRADE BENCH PASS: 11 runs at 125 cycles per encoder sample and 8.00 ns (252.1 s)

To see the check fail, a scratch copy of ``build/grade125/src`` outside the
checkout received one fault in the angle tracker. The counter of cycles
since the last sample stops at 120 instead of 4,095, so the divisor is wrong
only for intervals above 120 cycles:

.. code-block:: text

   -      end else if (since != INTERVAL_MAX) begin
   +      end else if (since != INTERVAL_W'(120)) begin

The release testbench (top ``hist_tb``, 115 cycles, at most 118 with the
jitter of the sweep) passed all eleven runs on this copy at 8.00 ns, built by
hand with the same Verilator options. The grade bench failed ten of the
eleven:

.. code-block:: text

   $ python3 scripts/grade_bench.py --rtl COPY --work WORK
   Built hist_tb_125 on COPY (248.0 s)
   FAIL  test=workload
         last line 'BENCH FAIL (8 errors)'
         8 error lines, first 'ERROR cycle 3042: record mismatch'
   PASS  test=idle
   ...
   FAIL  test=backpressure
         last line 'BENCH FAIL (8 errors)'
         8 error lines, first 'ERROR cycle 22735: tdc_ready low in cycle 22735 while the frame runs in cycle 22729 (specification 4.1, 4.4)'
   ...
   GRADE BENCH FAIL: 10 of 11 runs failed: test=workload, test=collide, test=sweep, test=edges, test=remap, test=backpressure, test=core_reset, test=axi_reset, test=calib, test=stall (248.2 s)

The ``idle`` run passes on the faulty copy because it closes no column and
receives no record, so the angle never reaches a checked output.

The same two runs were first made on ECO 1's copy (``build/eco1/src``),
which the design file read before the grade's patch, with the same
outcomes. The runs are given in the following table. Almost all of the time
is the Verilator build. The eleven simulations together take under a
second. Runs 3 and 6 were built by hand and give the build time alone.

===  ===================  ====================  ===========  ========  ============  =================  ========
Run  Sources              RTL                   Bench top    Interval  Runs passed   Outcome            Time
===  ===================  ====================  ===========  ========  ============  =================  ========
1    Grade                As built              hist_tb_125  125       11 of 11      GRADE BENCH PASS   252.1 s
2    Grade                Angle tracker fault   hist_tb_125  125       1 of 11       GRADE BENCH FAIL   248.2 s
3    Grade                Angle tracker fault   hist_tb      115       11 of 11      every BENCH PASS   252 s
4    ECO 1                As built              hist_tb_125  125       11 of 11      GRADE BENCH PASS   230.8 s
5    ECO 1                Angle tracker fault   hist_tb_125  125       1 of 11       GRADE BENCH FAIL   256.2 s
6    ECO 1                Angle tracker fault   hist_tb      115       11 of 11      every BENCH PASS   216 s
===  ===================  ====================  ===========  ========  ============  =================  ========

4. Not checked
==============

The runs use the bench's default seed only. The time-out and crash paths of
the script were not met in these runs. The grade's netlists were not run
with this bench.
