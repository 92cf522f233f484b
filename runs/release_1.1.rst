.. ===========================================================================
.. release_1.1.rst : hand-off fixes, rebuild and release bars
.. ===========================================================================

==========================
Release 1.1 of the block
==========================

1. Release
==========

Release 1.1 holds the layouts of both levels built from commit b8b0c03, on
the RTL frozen at d218f08. The partition's layout inputs have not changed
since commit d9d9131, from which it was built. Release 1.0
(``runs/release_1.0.rst``) and the fourth pass (``runs/signoff_fourth_pass.rst``)
keep their own records. The hand-off views are built by ``make handoff``
into ``build/handoff`` with a manifest of sizes, checksums and commits. The
design is not signed off: the top's mutant bar stays open on its ``tool:``
row (section 5).

2. Changes
==========

2.1 Hand-off constraints
------------------------

The SDC of each level sourced the sign-off command's SDC procedures for its
port budgets, so an integrator's timer could not read it. ``make handoff``
now writes each level's SDC per mode with ``scripts/handoff_sdc.py`` as plain
SDC, with every budget counted from a named register clock pin, and times
each level in a plain ``sta`` session from the hand-off netlist, Liberty,
SPEF and SDC alone (``scripts/handoff_sta.py``). It fails when a setup or
hold figure of any mode and corner, or any port budget, lies more than 5 ps
from the sign-off run's. On the first run at the top, every ``clk_axi``
budget came out 40 ps from sign-off's: no AXI register arrives within 28 ps
of that clock's mean, and sign-off keeps ``u_regs/coef_low[15]`` at every
corner, so the SDC now names sign-off's own pin where it keeps one.
``make handoff-cases`` shows the comparison failing on an SDC without the
inputs' setup budget and on one with a budget on a missing port.

2.2 Partition setup margin
--------------------------

The partition's worst setup path (``runs/worst_paths_fourth_pass.rst``,
section 1) met by +0.012 ns with 2.5 ns of its 9.2 ns in load and wire:

.. code-block:: text

        7  107.5723    0.6796    0.8043    2.2401 ^ u_bank_even/m_select$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2  326.5729    2.1193    1.6943    9.0092 ^ u_bank_even/_2029_/Y (sg13g2_a21oi_2)
        2  242.6258    0.4171    1.1634   10.1726 ^ u_bank_even/u_mem0/place4539/X (sg13g2_buf_4)

Placement repair times its wires without parasitics, and the partition ECO
had no step that sized drivers for their extracted loads. Two paths lay under
+0.17 ns at sign-off, and both had such drivers. ``eco/slow_drivers.tcl`` now
runs in the partition ECO with the extracted parasitics loaded: every driver
that switches slower than 0.5 ns on a path under 1.0 ns of setup slack takes
the smallest size of its kind that keeps its load under 40 fF a unit of
drive, or, where the kit has none, an ``sg13g2_buf_4`` or ``_8`` beside it
(31 drivers, 21 resized, 11 buffered). The top's long-net step moved to
``eco/long_nets.tcl`` and runs in both ECOs. Tried first on the fourth
pass's routed partition, the step gave +0.640 ns.

On the partition rebuilt with the step and the spare cells, sign-off failed
its load check on one SRAM input: ``A_MEN`` of the even bank's ``u_mem1`` at
0.618 ns against 0.595 ns, 140 um from its ``nor2_2`` driver, where the
flow's extraction read 0.550 ns and ``repair_design`` had judged only the
driver pin. ``eco/sram_inputs.tcl`` puts an ``sg13g2_buf_4`` beside every SRAM
input over 80% of its limit in the flow's extraction (three pins). The
target of +0.17 ns was met on this first attempt, so no further attempt was
made.

=========================================  ===========  ===========
Path, sign-off, slow corner                Fourth pass  Release 1.1
=========================================  ===========  ===========
``u_bank_even/u_mem0`` ``A_DIN[13]``       +0.012 ns    +2.094 ns
``u_filter/product_even[108]``             +0.064 ns    +1.427 ns
Partition worst (``pt_ready`` input)       +0.012 ns    +0.392 ns
=========================================  ===========  ===========

The ``a21oi_2`` now drives 36 fF at 0.31 ns. The partition's worst path is
now an input port path through its 3.5 ns budget.

2.3 Clock input buffer
----------------------

The ``clk`` port net ran about 1.1 mm on Metal5 to the first trunk buffer.
The top's clock step now puts an ``sg13g2_buf_8`` (``clock_input``), whose
input pin is at its west end, beside the port, and builds the trunk from it
in four ``sg13g2_buf_16`` stages 326 um apart, the last at the die centre.
The top's flow clock report fails unless the port drives exactly one buffer
input within 20 um. On the final database the buffer's pin is 16.5 um from
the port, and the port net carries 9.8 fF at the slow corner in the flow's
extraction.

With the trunk's last stage driving the root gates directly, the
calibration table's gate, a one-size ``sg13g2_slgcp_1`` at the die centre,
drove 890 um of wire to its branch. The branch came out 0.43 ns late at the
slow corner before the balance, which then delayed the partition branches
with delay cells. Those lose more of their delay at the fast corner, and
flat the table's branch lay +0.035 ns from the partition flops at the slow
corner and -0.141 ns at the fast corner, which ``make clock-report`` failed.
A gate whose sinks lie more than 600 um from the centre now stands among
them, and the trunk drives that wire. The balance then met every branch
after one round, with an ``sg13g2_buf_4`` on each partition branch.

2.4 Spare cells
---------------

Both levels now carry groups of tied-off spare gates (specification,
section 10.4): 20 groups in the partition and 16 in the top, each an
inverter, buffer, nand2, nor2, a21oi, mux2 and scan flop with three tie
cells, named ``spare_<group>_<kind>``, about 1% of each level's cells. They
are created after global placement and marked in both layout pictures. The
gates are ``dont_touch``, and their supplies are joined when they are
created, because the flow's global connection skips ``dont_touch`` cells,
which the top's first place check showed (288 supply pins open). The flops
are left free, with their clock tied, and the place, floorplan, scan and
clock checks count them apart.

On the top rebuilt with them, the ECO's ``repair_design`` added an
``sg13g2_buf_1`` (``wire6772``) that drove 975 um and 321 fF at sign-off
against 300 fF. The top ECO now makes every buffer that repair adds an
``sg13g2_buf_4``.

2.5 Clean-up
------------

The top's clock delay cells have names of their own, the top uses the common
scan stitch script with its own settings, compiled Python is no longer
committed, and both layout pictures come from one script.

3. Runs
=======

Both levels were rebuilt once from RTL with the changes above, at the
pinned thread counts of the make files (six for the partition flow, four
for the top's). Each change was judged on the flow's own reports at
placement, after the tree and at global route before detailed routing. The
whole sign-off of each level was then run with ``--record``, and
``signoff run --release`` at both levels, each into its own folder. The
verdicts are given in the following table.

=========  ===========================  ==============================  =========================================
Level      Whole run (``--record``)     Release run                     Open
=========  ===========================  ==============================  =========================================
hist_chan  SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks         none
hist_top   SIGNOFF OPEN, 29 checks      SIGNOFF FAIL, 30 checks pass    ``mutants`` (25 of 30, 26 needed), ``tool:``
=========  ===========================  ==============================  =========================================

The recorded runs read ``record`` as not applicable, since they write it;
the release runs compared it and passed. A release run accepts no pending
row, so the top's release run fails on its mutant bar alone. Both release
runs noted that the kit's extra DRC rules were not run, because a release
of over 10,000 cells leaves them out, and that density was not checked.

4. Figures
==========

The figures before (fourth pass, layouts of commit aab1b48) and after
(release 1.1, commit b8b0c03) are given in the following table, with the
run that gave each.

=======================================  ==================  ==================  ===========================
Figure                                   Fourth pass         Release 1.1         Run
=======================================  ==================  ==================  ===========================
Partition setup, slow corner             +0.012 ns           +0.392 ns           partition sign-off
Partition hold, fast corner              +0.074 ns           +0.031 ns           partition sign-off
Partition cell area                      274,553 um2         276,177 um2         partition sign-off
Partition static IR drop                 0.13%               0.13%               partition sign-off
Top setup, slow corner                   +0.310 ns           +0.396 ns           top sign-off
Top hold, fast corner                    +0.063 ns           +0.078 ns           top sign-off
Top cell area                            271,197 um2         273,740 um2         top sign-off
Top static IR drop                       0.09%               0.10%               top sign-off
Flat setup, slow corner                  +0.019 ns           +0.396 ns           ``make flat-timing``
Flat hold, fast corner                   +0.064 ns           +0.032 ns           ``make flat-timing``
Flat insertion, slow corner              2.515 ns            2.458 ns            ``make clock-report``
Flat skew, slow corner                   0.352 ns            0.416 ns            ``make clock-report``
Partition spread, flat, slow corner      0.183 ns            0.238 ns            ``make clock-report``
Top branches, flat, slow corner          -0.039 to +0.004    -0.050 to +0.007    ``make clock-report``
Top branches, flat, fast corner          -0.050 to -0.005    -0.074 to -0.025    ``make clock-report``
Clock port net load, slow corner         about 1.1 mm wire   9.8 fF              top clock report
Hold buffers, partition and top          2.06%, 3.00%        1.37%, 3.21%        ``make hold-area``
Idle standard-cell power                 7.96%               8.00%               ``make idle-power``
Hand-off SDC against sign-off            not plain SDC       within 2.8 ps       ``make handoff``
Spare groups, partition and top          none                20, 16              flow logs
=======================================  ==================  ==================  ===========================

The partition's hold slack fell with its faster write data paths, and its
clock spread grew with the placement that the spare cells moved. Both stay
inside their limits. Every own check passed on the final layouts:
``make flat-timing`` (both modes, slow and fast), ``make clock-report``,
``make hold-area``, ``make idle-power``, ``make top-check`` (floorplan),
``make top-port-report``, ``make scan-shift-top`` (all ten chains),
``make reset-xsim`` and ``make masking-checks``. The layout pictures are
``runs/hist_chan_layout.png`` and ``runs/hist_top_layout.png``, and the worst
paths of both levels are in ``runs/worst_paths_release_1.1.rst``.

5. Open items
=============

The top's mutant bar stays open: 25 of 30 mutants of the draw over all
modules are caught against 26 needed, and the same five survivors as in the
fourth pass (12, 18, 19, 21 and 28) are left undecided by the sign-off
proofs, run again for this release. Their row in ``signoff/pending`` keeps
its ``tool:`` reason, and ``make masking-checks`` stands in
(``runs/hist_top_mutants.rst``).

6. Rebuild from a clean clone
=============================

``make signoff CORES=6`` was started once on a clean clone of commit e08f997
(the layouts' commit b8b0c03 with the recorded sign-off figures), with the
specification lock beside it and an empty home folder, and left alone at
16:49. Both levels were rebuilt from RTL to GDS, ECOs and the balance pass
included, in 60 minutes. Its results against the working build are
given in the following table.

==========================================  ==================================
Compared                                    Result
==========================================  ==================================
Routed DEF and netlist of each level        equal, byte for byte
GDS of each level                           equal by ``strmcmp``
Partition budget file                       equal
Partition verdict                           SIGNOFF PASS, 30 checks
Top verdict                                 SIGNOFF OPEN, 30 checks pass,
                                            mutants open (``tool:``)
Sign-off figures, both levels               equal, but for the RTL simulation
                                            time
Hand-off SDC of both levels                 equal, byte for byte
Hand-off comparison with sign-off           pass, both levels
Flat timing, clock report, hold area        pass, the same figures
Scan shift, reset simulation                pass
Idle power                                  8.00%, pass
Generated figures in ``doc/figures``        equal, but for the commit named
                                            (e08f997, the clone's own)
==========================================  ==================================

In the clone, ``record`` compared both levels' figures with
``runs/signoff.csv`` and passed. ``make signoff`` exited 0 after 5,375 s
(90 minutes), 60 of them in the two flows.

7. Not checked
==============

The hand-off SDC was read only by OpenSTA. The stricter antenna deck of the
sign-off notes was not run on the release 1.1 GDS. The kit's extra DRC
rules are left out of a release run of over 10,000 cells, and density was
not checked.
