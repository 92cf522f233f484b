# Altamura-HST angle-binned point histogrammer

The histogrammer turns photon timestamps from the four receiver channels of a
MEMS-scanned lidar into point records. The top level (`hist_top`) tags each
photon with a 10-bit range bin and, from the interpolated mirror angle, a
column and an 8-bit fractional weight. Each channel's partition (`hist_chan`,
hardened once and placed four times) accumulates a weighted histogram per
column in two-port SRAM, drains a closed column through a six-tap
pulse-matched filter and a peak finder, and returns the two strongest
returns. The top merges the records onto a 64-bit AXI4-Stream output. It is
built in IHP SG13G2 for 115 MHz (8.70 ns) at the slow corner, with 18 SRAMs.

![Routed top level: four partitions around the spine](runs/hist_top_layout.png)

This is release 1.3 (`runs/release_1.3.rst`): release 1.2, unchanged, and
a 125 MHz speed grade of it (`hist_chan_125`, `hist_top_125`), a drop-in on
the same outlines and pins, described in its own section below. Release
1.2, which the rest of this section describes, is release 1.1 with ECO 1,
a metal-only change on the routed top that adds `STATUS` bit 6
(`STREAM_STALLED`, a record waits on the point stream that the receiver
does not take; *Histogrammer: ports and registers*, section 3). The
partition and its views are those of release 1.1 (layouts built from commit
b8b0c03). The top is release 1.1's routed top with seven spare cells
rewired and 26 nets rerouted by the ECO scripts of commit 6bf6bc1, with no
cell added, removed, moved or resized (`runs/eco1.rst`). The release 1.1
sources are unchanged, so `make` still rebuilds release 1.1; ECO 1's RTL
and bench are patches in `eco/eco1` applied to a copy.

Release 1.2 is signed off: the partition's sign-off and release runs and
the ECO'd top's (`signoff/hist_top_eco1.toml`, `--record` and `--release`)
end SIGNOFF PASS. Release 1.1's own top configuration stays SIGNOFF OPEN on
its mutant bar (25 of 30 caught, 26 needed, its five survivors undecided by
the sign-off proofs, `signoff/pending`, `runs/hist_top_mutants.rst`); on the
patched copy the draw catches 26. Release 1.2 also corrects the clock tree
paths of the top's Liberty views, which release 1.1 gave as a longest path
(1.155 ns, slow corner) shorter than the shortest (2.030 ns): the hand-off
now writes them from flat timing and checks them within 0.02 ns. Every one
of the project's own checks passes on the release 1.2 layouts.
`make signoff` on a clean clone of f50edbd rebuilt all three layouts
equal to these (DEFs byte for byte, GDS by `strmcmp`) and ECO 1 with them
in 67 minutes at `CORES=6`, and its sign-off runs, hand-off and own checks
gave the same verdicts and figures. It exited 2 after 108 minutes in its
last step, the generated figures, which read the top's power runs from the
wrong folder; that is fixed in fb9f2e7, where the step passes with the same
figures (`runs/release_1.2.rst`, section 5).

## Targets and results, release 1.2

The RTL is frozen at commit d218f08 (`runs/rtl_freeze.rst`), and ECO 1
changes it only by `eco/eco1/rtl.patch`. Each figure below names the run
that produced it. Partition figures are from release 1.1's runs
(`runs/release_1.1.rst`); top and flat figures are from the ECO'd top of
release 1.2 (`runs/release_1.2.rst`, `runs/eco1.rst`), with release 1.1's
value given where it differs. Figures of the top rest on the partition's
abstract views, and the flat figures on both levels' extracted netlists
read from the hand-off views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells, synthesized | planned about 16,000, ceiling 32,000 | 16,063 | partition sign-off, `synth_cells` |
| Top cells of its own, synthesized | planned about 14,000, ceiling 28,000 | 11,643 | top sign-off, `synth_cells` |
| Whole design, synthesized | planned about 78,000 | 75,917 (4 x 16,067 + 11,649) | `runs/filter_taps.rst` |
| Sustained throughput | 4 photons per cycle | 4.000 | sign-off bench, run `workload` |
| Column close to last record | at most 550 cycles | 542 | sign-off bench, run `workload` |
| Partition die area | at most 1,121,000 um2 | 1,120,182 um2 | partition sign-off `goals` |
| Top die area | at most 5,591,000 um2 | 5,546,649 um2 | top sign-off `goals` |
| Channel between partitions | at most 40 um | 20.16 um | `make top-check` |
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks (release run) | `make chan-signoff`, `--release` |
| Partition setup, slow corner | slack at least 0 | +0.392 ns | partition sign-off (`runs/signoff.csv`) |
| Partition hold, fast corner | slack at least 0 | +0.031 ns | partition sign-off |
| Partition DRC, LVS, antennas | clean | clean | partition sign-off |
| Partition static IR drop | at most 2.0% | 0.13% | partition sign-off |
| Top sign-off, ECO 1 | SIGNOFF PASS | PASS, 31 checks; `--release` PASS, 32 checks (release 1.1 top: OPEN, mutants `tool:`) | `make eco1-signoff` |
| Top setup, slow corner | slack at least 0 | +0.394 ns (release 1.1: +0.396 ns) | ECO 1 sign-off |
| Top hold, fast corner | slack at least 0 | +0.078 ns | ECO 1 sign-off |
| Top DRC, LVS, antennas | clean | clean | ECO 1 sign-off |
| Top static IR drop | at most 1.0% | 0.10% | ECO 1 sign-off |
| Flat setup, slow corner | slack at least 0 | +0.395 ns (release 1.1: +0.396 ns) | `make flat-timing` |
| Flat hold, fast corner | slack at least 0 | +0.032 ns func, +0.090 ns shift | `make flat-timing` |
| Flat insertion, clk to every sink | at most 5.1 ns | 2.459 ns (release 1.1: 2.458 ns) | `make clock-report` |
| Flat skew, all core sinks | at most 0.7 ns | 0.416 ns | `make clock-report` |
| Partition insertion from its pin | at most 2.4 ns | 1.422 ns | `make clock-report-partition` |
| Partition skew | at most 0.30 ns | 0.238 ns alone, 0.238 ns flat | `make clock-report-partition`, `make clock-report` |
| Top branches against partition flops | within 0.10 ns | -0.050 to +0.007 ns flat, slow corner | `make clock-report` |
| Hold buffers | under 10% of cell area | 1.37% partition, 3.21% top | `make hold-area` |
| Idle standard-cell power | at most 15% of full load | 8.00% (7.77 of 97.07 mW) | `make idle-power` |
| Scan shift, ten chains at 25 MHz | every chain | all ten pass | `make scan-shift-top` |
| Four-state reset simulation | no unknown control output | pass | `make reset-xsim` |
| Slew and load limits | none over | none over, both levels | sign-off `electrical` |
| Mutants caught, all draw | 26 of 30 | 26 partition, 26 ECO'd top (release 1.1 top: 25, open, `tool:`) | sign-off `mutants` |
| Clock input buffer | within about 20 um of `clk` | 16.5 um, 9.8 fF on the port net | top clock report (`make top-backend`) |
| Hand-off SDC against sign-off | within 5 ps | within 1.6 ps (slack), 2.8 ps (budgets) | `make handoff` |
| Spare cells | about 1% of each level's cells | 20 groups (200 cells) partition, 16 (160) top, 7 of them used by ECO 1 | flow logs, specification section 10.4 |
| ECO 1, metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 26 nets rerouted | ECO 1 sign-off `frozen` |
| ECO 1 paths into read data bit 6 | slack at least 0 | setup +2.176 ns, hold +0.193 ns (worst of three paths) | `make eco1-report` |
| Top Liberty clock paths against flat | within 0.02 ns | equal at all three corners (release 1.1: 1.303 ns short at the slow corner) | `make handoff` |

## The 125 MHz grade (release 1.3)

The grade is release 1.2's block closed at 8.00 ns (`clk`) and 16.00 ns
(`clk_axi`) at the slow corner, with release 1.2's function, outlines, ports
and pins (*Angle-binned point histogrammer: specification*, section 15).
It is synthesized from release 1.2's sources (the frozen RTL with
`eco/eco1/rtl.patch`) with one more patch, `eco/grade125/rtl.patch`, which
forms the point merger's stream decisions for both values of
`m_axis_tready` so that the port selects last. `make GRADE=125 ...` builds
it into folders of its own (`build/hist_chan_125`, `build/hist_top_125`);
without `GRADE`, every target builds release 1.2 as before. Its closure is
recorded in `runs/grade125_closure.rst`: three causes were found and fixed
at placement and routing (bank repair buffers legalized beyond the bank's
SRAMs; the flow's nominal wire capacitance against sign-off's RC corners;
the ECO's parasitics), besides the merger change.

The grade is not signed off. Its partition is: `signoff/hist_chan_125.toml`
ends SIGNOFF PASS in its `--record` run (29 checks) and in its `--release`
run (30 checks). Its top is not. The first top that the flow built missed
setup by 0.105 ns at one endpoint (`m_axis_tready` to
`u_merger/m_axis_tdata[58]`) and failed the `frozen` check on pins and pin
order, since the flow had placed the ports inside their bands by its own
placer rather than at release 1.2's positions (`runs/grade125_closure.rst`,
section 7). The grade now places every signal port at release 1.2's shape
(`constraints/hist_top_125_pins.tcl`); a second top with those pins has
all 288 signal ports equal to release 1.2's and was routed with no
violation and its clocks balanced, but its ECO and sign-off were not
finished for this release. The top's mutant draw catches 25 of 30 (26 needed) and its five
survivors are undecided by the sign-off proofs, a `tool:` row
(`signoff/pending`), so the grade's top cannot pass `--release` until that
row closes. Release 1.2 stays signed off and rebuilds byte-equal
(`runs/release_1.3.rst`, section 5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks (`--record` run) | `make GRADE=125 chan-signoff`, `--record` |
| Partition release run | SIGNOFF PASS | PASS, 30 checks | `signoff run signoff/hist_chan_125.toml --release` |
| Partition setup, slow corner | slack at least 0 | +0.121 ns | partition sign-off (`runs/signoff.csv`, `hist_chan_125`) |
| Partition hold, fast corner | slack at least 0 | +0.075 ns | partition sign-off |
| Partition cells, synthesized | ceiling 32,000 | 16,063 | partition sign-off, `synth_cells` |
| Partition die area | at most 1,121,000 um2 | 1,120,180 um2 | partition sign-off `goals` |
| Partition power, workload at 8.00 ns | none set | 44.21 mW | partition sign-off `power` |
| Partition static IR drop | at most 2.0% | 0.13% | partition sign-off `ir` |
| Partition mutants | 26 of 30 | 26 | partition sign-off `mutants` |
| Top sign-off | SIGNOFF PASS | not reached: first build FAIL on `slack` and `frozen`; second build routed, not signed off | `signoff run signoff/hist_top_125.toml --record` |
| Top setup, slow corner | slack at least 0 | -0.105 ns, one endpoint (first build) | top sign-off `slack` |
| Top drop-in for release 1.2 | outline, ports, pins, pin order kept | first build: outline and ports kept, 258 pins moved, 265 order changes; second build placed with all 288 ports equal | top sign-off `frozen`; `runs/grade125_closure.rst`, section 7 |
| Top mutants | 26 of 30 | 25, open (`tool:`) | `make GRADE=125 grade-verify` |
| Sustained throughput | 4 photons per cycle | 4.000 | sign-off bench at 8.00 ns, run `workload` |
| Column close to last record | at most 550 cycles | 542 | sign-off bench at 8.00 ns |
| Encoder interval of 125 cycles | every run of the bench passes | 11 runs pass | `make GRADE=125 grade-bench` |
| Merger against release 1.2's | equal | 722 of 722 points proven | `make GRADE=125 grade-equiv` |
| Masking checks of the top's survivors | every run | 11 runs pass | `make GRADE=125 masking-checks` |
| Scan shift, ten chains at 25 MHz | every chain | all ten pass (first top build) | `make GRADE=125 scan-shift-top` |
| Four-state reset simulation | no unknown control output | pass | `make GRADE=125 reset-xsim` |
| Partition floorplan and scan check | clean | clean | `make GRADE=125 chan-check` |
| Top floorplan check | clean | clean (first build, placed) | `make GRADE=125 top-check` |
| Partition hand-off against sign-off | within 5 ps | port budgets within 0.7 ps, pass | `make GRADE=125 handoff-chan` |
| Flat timing, clock report, hold buffers, idle power, top hand-off | as for release 1.2 | not run: they need the signed-off top | `runs/release_1.3.rst`, section 4 |

## Use

The test command, which continuous integration runs, is

    make ci

It runs, beside each other, release 1.2's checks and the grade's (the
grade's lock, design, bench and mutant checks, the merger's equivalence,
the bench with the grade's encoder interval, the grade partition's flow
through placement with its floorplan check, and both grade levels' early
checks). Release 1.2's half runs the sign-off command's lock, design,
bench, coverage and mutant checks, the lock, design, bench and coverage checks of ECO 1 on the patched
copy, the reference model's tests, the four-state reset simulation, the
bad-input cases of the ECO's split net finder, the masking checks that
stand in for the top's undecided mutants, the partition flow through
placement with its place and floorplan checks and scan shift, and the early
sign-off of both levels.
Other targets:

| Target | Does |
|---|---|
| `make bench` | testbench on the RTL, both levels |
| `make model` | Murphi model checks (needs `rumur`, outside CI) |
| `make chan-place`, `make chan-backend` | partition flow through placement, then to GDS, ECO and views |
| `make top-place`, `make top-backend` | top flow through placement, then to GDS and ECO |
| `make chan-eco`, `make top-eco` | the scripted ECO on a level's routed database (the partition's runs `make chan-leaves` first, which moves late clock leaves to a nearer driver; the top's runs `make top-balance` first, which balances its clock branches to the partition flops) |
| `make chan-signoff`, `make top-signoff` | whole sign-off of a level |
| `make eco1-src`, `make eco1-synth` | ECO 1's patched copy of RTL and bench in `build/eco1/src`, and its synthesis for the equivalence check |
| `make eco1-layout`, `make eco1-signoff` | ECO 1 on release 1.1's routed top, by spare cells alone, into `build/hist_top_eco1`, and its whole sign-off |
| `make eco1-report`, `make eco1-check` | flat timing of ECO 1's new paths and the routed length of each net it touched; the floorplan check of the ECO'd top |
| `make signoff` | release 1.2 and the 125 MHz grade side by side from a clean checkout, each in a make of its own with its log in `build/`: for release 1.2 both levels to GDS, ECOs included, then ECO 1 on the routed top, the sign-off of all three configurations and the checks below (108 minutes here at `CORES=6` for release 1.2 alone, with other work beside it; it varies by machine); for the grade both levels to GDS and its sign-offs and checks (not yet run as one command, `runs/release_1.3.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and plain SDC of both levels into `build/handoff` (the ECO'd top; `TOP_RELEASE=1.1` gives release 1.1's), each level then timed in a plain `sta` session from those views against its sign-off figures (within 5 ps), the top's Liberty clock tree paths written from flat timing and checked within 0.02 ns, with a manifest of sizes, checksums and commits |
| `make flat-timing`, `make clock-report`, `make hold-area`, `make idle-power` | the project's own checks of the targets that sign-off does not measure, read from `build/handoff` |
| `make top-check`, `make top-port-report` | the top's floorplan check (channels, spine, clock pin distances) and the distance from every port to its register |
| `make reset-xsim`, `make scan-shift-top`, `make masking-checks` | four-state reset simulation, scan shift through all ten chains, checkers bound into the RTL for the undecided mutants |
| `make figures` | the generated tables of the clock distribution, hold closure, idle power and integration documents |
| `make reports-cases` | the bad-input cases of the project's own checks, the hand-off SDC comparison's included (`make handoff-cases`) |
| `make GRADE=125 TARGET` | any target above for the 125 MHz grade, in its own folders (`build/hist_chan_125`, `build/hist_top_125`, `build/handoff_125`) |
| `make GRADE=125 grade-src`, `grade-equiv`, `grade-bench` | the grade's patched sources in `build/grade125/src`, the proof that its merger equals release 1.2's, and the bench with a 125-cycle encoder interval |
| `make GRADE=125 top-pins` | the grade's port shapes copied from release 1.2's routed top into `constraints/hist_top_125_pins.tcl` |

## Open items

- The 125 MHz grade's top is not signed off (section above): its second
  build, with release 1.2's port shapes, is to be given its ECO and signed
  off (`make GRADE=125 top-place top-backend`, then `signoff run
  signoff/hist_top_125.toml --record`, and `make GRADE=125 handoff
  flat-timing clock-report hold-area idle-power scan-shift-top`). The first
  build's single setup miss ran through an `sg13g2_o21ai_1` that drove
  50 fF with a 0.78 ns transition, which the top's ECO did not resize.
- The grade's top mutant row (`hist_top_125:mutants:all`, `tool:`) is open
  as release 1.1's is, so the grade's top cannot pass `--release` while it
  stands; `make GRADE=125 masking-checks` shows the five survivors masked
  on all eleven bench runs.
- The grade's hand-off views of the top (the partition's were built and
  checked), flat timing across both levels,
  the clock report, hold-buffer area and idle power at 8.00 ns were not
  produced: each needs the signed-off top. `make signoff` from a clean
  clone, building both grades, was not run for release 1.3.
- The top configuration of release 1.1 (`signoff/hist_top.toml`) stays
  SIGNOFF OPEN on its mutant row (`tool:`, `signoff/pending`); release 1.2's
  top configuration passes.
- For the next rebuild: the clock gate of `clk_axi`
  (`u_clock_reset/u_axi_gate/u_cell`) stands 446 um east of the die centre,
  although the top's clock step places it at the centre and *Histogrammer:
  clock distribution*, section 1.1, says so. The clock step leaves the root
  gates PLACED, and the tree builder moves a clock gate to the middle of the
  net it drives, which put this one beside its tree's first buffer among
  the AXI registers (`runs/clk_axi_gate.rst`). Every figure of releases 1.1
  and 1.2 was measured on this layout, so none changes. At the next
  rebuild, `flow/hist_top/clock_setup.tcl` lowers its far-sinks distance
  from 600 to 300 um, so that the AXI gate stands among its sinks by the
  script's own rule while the datapath gate stays at the centre, and sets
  the root gates FIRM once they are legalized; the script's comments, the
  configuration's clock comment and the clock distribution document follow.
  Holding the gate at the centre alone would leave the one-size gate
  driving 450 um of wire (0.39 ns of slew at its tree's first buffer on
  placement estimates). The 125 MHz grade does this by settings of its own
  (`TOP_GATE_FAR_SINKS = 300`, `TOP_GATES_FIRM = 1`): in its first top the
  clock step put the gate among its 274 sinks, 487 um from the centre, and
  held the seven root gates FIRM. The clock distribution document still
  describes release 1.2.
- Not run: the stricter antenna deck on either GDS; the hand-off SDC was
  read by OpenSTA only.

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2
kit in `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off. `rumur` (Debian package) runs the Murphi models.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode, partition clock budget |
| `flow/` | flow settings and the project's own Tcl stages per level |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes, clock distribution, hold closure and idle power reports |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | the project's own checks and their inputs |
