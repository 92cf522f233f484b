.. ===========================================================================
.. release_1.3.rst : release 1.2 unchanged, and its 125 MHz grade
.. ===========================================================================

==========================
Release 1.3 of the block
==========================

1. Release
==========

Release 1.3 is release 1.2, unchanged, and a 125 MHz speed grade of it:
the levels ``hist_chan_125`` and ``hist_top_125``, built for 8.00 ns
(``clk``) and 16.00 ns (``clk_axi``) at the slow corner with release 1.2's
function, outlines, ports and pins (*Angle-binned point histogrammer:
specification*, section 15). The grade's partition is signed off; its top
is not (section 3). ``make`` and ``make signoff-1.2`` build release
1.2 as before; ``make GRADE=125 ...`` and ``make signoff-125`` build the
grade into folders of its own; ``make signoff`` builds both side by side.

The grade's partition was built in this machine's working build by ``make
GRADE=125 chan-place chan-backend`` with the scripts of commit 7a794df; its
clock budget and views were then written again with those of 5db077b
(``make GRADE=125 chan-budget CHAN_BUDGET_STAGE=6_final chan-views``), and
no later commit changes what its steps produce. Its top was built by
``make GRADE=125 top-place top-backend`` on that partition's views with
the scripts of 5db077b; that first top failed sign-off (section 3), and a
second top, with the port shapes of 7a521d6, was routed and its clocks
balanced, but its ECO and sign-off were not finished for this release.

2. Changes of the grade
=======================

2.1 RTL
-------

``eco/grade125/rtl.patch``, applied after ECO 1's patch, forms the point
merger's stream decisions for a ready and a stalled stream, and
``m_axis_tready`` selects between them in a module of its own
(``late_select``), so that the port enters the logic at its last gate
(specification, section 15.4; *125 MHz grade closure*, section 2). ``make
GRADE=125 grade-equiv`` proves the merger equal to release 1.2's in all 722
outputs and next states.

2.2 Constraints
---------------

``constraints/hist_chan_125.sdc`` and ``constraints/hist_top_125.sdc`` are
written from the grade's periods and arranged as the release's. The
partition's outputs get 4.80 ns outside and its inputs 3.50 ns, so that the
partition has 2.94 ns from register to pin and 4.24 ns from pin to register
(specification, section 15.2), and ``constraints/hist_chan_125_budget.tcl``
carries these with the partition's clock latency. Scan shift stays at
40 ns (``constraints/hist_top_shift.sdc``, ``constraints/hist_chan_shift.sdc``).

2.3 Flow
--------

The grade's settings are in ``flow/hist_chan_125/config.mk`` and
``flow/hist_top_125/config.mk``; a shared script reads each of them only
where the grade sets it, so that release 1.2's results do not change
(section 5). Each fix and the run that decided it is recorded in *125 MHz
grade closure*:

==================================================  ============================================
Setting                                             Cause, and where it is recorded
==================================================  ============================================
``CHAN_BANK_STRAYS``                                repair buffers of the banks legalized
                                                    beyond the inner SRAMs (section 4)
``LAYER_PARASITICS_FILE``, ``RC_CORNER_SCALE``      the flow's estimates at nominal RC against
                                                    sign-off's RC corners (section 6)
``ECO_RC_SCALE``, ``CHAN_VIEWS_RC_SCALE``           the ECO's and the views' parasitics at
                                                    nominal RC (section 5)
``ECO_ROUTE_END_ITERATION``, ``CHAN_ECO_CORES``     the ECO's routing that did not converge
                                                    (section 3)
``CHAN_ECO_HOLD_MARGIN``                            partition hold of +0.031 ns at an SRAM
                                                    address input (specification, 15.3)
``SETUP_SLACK_MARGIN`` (top)                        the STATUS read path that the flow's
                                                    two-corner session reads short (section 2)
``TOP_GATE_FAR_SINKS``, ``TOP_GATES_FIRM``          the ``clk_axi`` gate 446 um from its sinks
                                                    (``runs/clk_axi_gate.rst``)
``TOP_PIN_FILE`` (top)                              ports placed away from release 1.2's
                                                    positions (section 7)
==================================================  ============================================

3. Verdicts
===========

The grade's verdicts are given in the following table. Release 1.2's
stand as in release 1.2 (section 5).

===============================  ============================  ==================================
Configuration                    Layout                        Verdict
===============================  ============================  ==================================
``signoff/hist_chan_125.toml``   grade partition               ``--record`` SIGNOFF PASS, 29
                                                               checks; ``--release`` SIGNOFF
                                                               PASS, 30 checks (record compared)
``signoff/hist_top_125.toml``    first grade top (5db077b)     ``--record`` run stopped after
                                                               ``slack`` and ``frozen`` had
                                                               failed; no record written
``signoff/hist_top_125.toml``    second grade top (7a521d6)    not run: ECO not finished
===============================  ============================  ==================================

The partition's figures: setup +0.121 ns at the slow corner, hold +0.075 ns
at the fast corner (release 1.1: +0.392 and +0.031 ns at 8.70 ns), 16,063
cells synthesized, a die of 1,120,180 um2 against 1,121,000, 44.21 mW on
the workload at 8.00 ns, static IR drop 0.13%, and 26 of 30 mutants
caught (``runs/signoff.csv``, rows ``hist_chan_125``).

The first top passed every check that ended before the run was stopped
(lock, design, bench, coverage, size, structure, crossings, equivalence,
placement, grid, parasitics, corners, electrical, exceptions, clocks,
constraints, SDC, routing, gate-level simulation, macros, power, IR drop,
LVS, RTL), but for three: ``slack`` (-0.105 ns at
``u_merger/m_axis_tdata[58]``, one endpoint of 4,912), ``frozen`` (pins
and pin order, *125 MHz grade closure*, section 7) and
``mutants`` (25 of 30, the ``tool:`` row). Its DRC and antenna checks did
not end before the run was stopped.

4. Own checks on the grade's layouts
====================================

The checks that do not need the signed-off top were run on the grade, as
given in the following table.

==============================================  ==========================================
Check                                           Result
==============================================  ==========================================
``make GRADE=125 grade-bench``                  11 runs at a 125-cycle encoder interval
                                                and 8.00 ns, pass
``make GRADE=125 grade-equiv``                  722 of 722 points proven
``make GRADE=125 masking-checks``               11 runs, pass
``make GRADE=125 reset-xsim``                   pass
``make GRADE=125 chan-check``                   placed partition clean, chains 777 and
                                                778 flops
``make GRADE=125 top-check``                    first top, placed: clean
``make GRADE=125 scan-shift-top``               first top: all ten chains at 25 MHz, pass
``make GRADE=125 handoff-chan``                 partition's GDS, LEF, Liberty, netlist,
                                                SPEF and SDC; SDC and timing from the
                                                views as in sign-off, port budgets
                                                within 0.7 ps, pass
==============================================  ==========================================

Flat timing across both levels, the clock report, hold-buffer area, idle
power and the top's hand-off views need the signed-off top and were not
run. Channels between partitions are measured by ``make top-check`` and
the grade keeps release 1.2's floorplan; the first top's check was clean.

5. Release 1.2 unchanged
========================

Release 1.2's three layouts were built twice on this machine: once in the
working build, while the grade's settings were being written (its stages
ran with the scripts of commits d027c07 to 7a794df, the partition with
those of d027c07, the top's ECO and ECO 1 with those of 7a794df), and once
from a clean clone of 9cba066, the last commit of release 1.2, by ``make
chan-place chan-backend top-place top-backend eco1-synth eco1-layout``
(``CHAN_CORES=6``, ``TOP_CORES=4``, run at a lower priority beside the
grade). The comparison is given in the following table.

==========================================  ==================================
Compared                                    Result
==========================================  ==================================
Routed DEF and netlist, partition, top      equal, byte for byte
and ECO'd top
GDS of each of the three                    equal by ``strmcmp``
Partition, global route database            differs; the DEFs that follow
                                            from it are equal
==========================================  ==================================

On the working build, the verdicts and own checks of release 1.2 were run
again (``make -k chan-signoff top-signoff eco1-signoff handoff reset-xsim
scan-shift-top eco1-check eco1-report flat-timing clock-report hold-area
idle-power figures``, ``CORES=6``). They end as in release 1.2, as given in
the following table.

==============================================  ====================================
Check                                           Result
==============================================  ====================================
``signoff/hist_chan.toml``                      SIGNOFF PASS, 30 checks
``signoff/hist_top.toml`` (release 1.1 top)     SIGNOFF OPEN, mutants (``tool:``)
``signoff/hist_top_eco1.toml``                  SIGNOFF PASS, 32 checks, record
                                                compared and passed
``make flat-timing``                            setup +0.395 ns, hold +0.032 ns
``make hold-area``                              1.37% partition, 3.21% top
``make idle-power``                             8.00%
Hand-off, scan, reset, ECO 1 report             pass
==============================================  ====================================

The generated figures step wrote the hold closure table with ``[expr``
in place of the partition ECO's hold margin of 0.05 ns, since the grade's
setting had turned that line into an expression; the line is literal again
in 7a521d6, and the figure files were left as committed. Since 7a794df,
the scripts that release 1.2 shares with the grade changed only where the
grade sets a variable that release 1.2 leaves unset (``TOP_PIN_FILE``,
``LAYER_PARASITICS_FILE``, ``ECO_RC_SCALE``, ``CHAN_VIEWS_RC_SCALE``) or
to keep a literal line; release 1.2 was not built again at the final
commit.


6. Open and not checked
=======================

- The grade's top: the second build's ECO is to be finished and the top
  signed off; then its ``--record`` row, the own checks of section 4 that
  were not run, and the top's hand-off views. If it misses again, the
  next cause to take up is the top ECO's sizing of the merger's paths from
  ``m_axis_tready`` (the first build's miss went through an
  ``sg13g2_o21ai_1`` driving 50 fF).
- The grade's top mutant row (``tool:``) stays open, so its ``--release``
  cannot pass while it stands.
- ``make signoff`` from a clean clone, building both grades side by side,
  was not run for release 1.3; release 1.2's byte equality rests on the
  two builds of section 5.
- The stricter antenna deck was not run on the grade's GDS.
