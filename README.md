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

This is release 1.4 (`runs/release_1.4.rst`). It mends five functional
faults of the top that were found at the ports of release 1.2
(`runs/top_faults.rst`), gives the partition's outputs the budget that the
top's side of those paths needs, and lays out both levels anew from the
RTL, with the top's ports at release 1.2's shapes. `STATUS` bit 6
(`STREAM_STALLED`, ECO 1 of release 1.2) is part of the RTL. The 125 MHz
grade (`hist_chan_125`, `hist_top_125`) is built from the same sources
with its own merger patch and is described in its own section below.

Releases 1.1 and 1.2 are built by commit fa7852f (`make signoff` there).
ECO 1's scripts, patches and sign-off configuration (`eco/eco1`,
`flow/eco1.mk`, `designs/hist_top_eco1.json`, `signoff/hist_top_eco1.toml`)
stay in the tree for that record, outside the build and CI; they run at
fa7852f, whose RTL they patch.

Release 1.4 is not signed off. Its partition's `--record` run ends SIGNOFF
PASS, and its top passes every check but the mutant bar (25 of 30 caught,
26 needed), whose five survivors the sign-off proofs leave undecided, an
open `tool:` row in `signoff/pending`; `make masking-checks` shows each
survivor masked at the ports on every bench run.

## Targets and results, release 1.4

Each figure below names the run that produced it. Figures of the top rest
on the partition's abstract views, and the flat figures on both levels'
extracted netlists read from the hand-off views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells, synthesized | planned about 16,000, ceiling 32,000 | 16,063 | partition sign-off, `synth_cells` |
| Top cells of its own, synthesized | planned about 14,000, ceiling 28,000 | 11,677 | top sign-off, `synth_cells` |
| Sustained throughput | 4 photons per cycle | 4.000 | sign-off bench, run `workload` |
| Column close to last record | at most 550 cycles | 542 | sign-off bench, run `workload` |
| Partition die area | at most 1,121,000 um2 | 1,120,180 um2 | partition sign-off `goals` |
| Top die area | at most 5,591,000 um2 | 5,546,650 um2 | top sign-off `goals` |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `signoff run signoff/hist_chan.toml --record` |
| Partition setup, slow corner | slack at least 0 | +0.374 ns | partition sign-off (`runs/signoff.csv`) |
| Partition hold, fast corner | slack at least 0 | +0.028 ns | partition sign-off |
| Partition output budget | 4.8 ns outside, 3.64 ns inside | met (in the setup figure above) | partition sign-off `slack`, `constraints/hist_chan_budget.tcl` |
| Partition DRC, LVS, antennas | clean | clean | partition sign-off |
| Partition static IR drop | at most 2.0% | 0.10% | partition sign-off `ir` |
| Top sign-off | SIGNOFF PASS | OPEN: 29 checks pass, mutants open (`tool:`) | `signoff run signoff/hist_top.toml --record` |
| Top setup, slow corner | slack at least 0 | +0.294 ns | top sign-off |
| Top hold, fast corner | slack at least 0 | +0.068 ns | top sign-off |
| Top DRC, LVS, antennas | clean | clean | top sign-off |
| Top antennas, diffusion counted only where joined at or below each metal | no item | no item, partitions included | `make antenna-strict` |
| Top static IR drop | at most 1.0% | 0.10% | top sign-off `ir` |
| Mutants caught, all draw | 26 of 30 | partition: pass; top: 25, open (`tool:`) | sign-off `mutants` |
| Flat setup, slow corner | slack at least 0 | +0.294 ns | `make flat-timing` |
| Flat hold, fast corner | slack at least 0 | +0.028 ns func, +0.068 ns shift | `make flat-timing` |
| Flat insertion, clk to every sink | at most 5.1 ns | 2.675 ns | `make clock-report` |
| Flat skew, all core sinks | at most 0.7 ns | 0.326 ns | `make clock-report` |
| Top branches against partition flops | within 0.10 ns | every branch within 0.10 ns | top clock balance (`make top-balance`) |
| Hold buffers | under 10% of cell area | 1.57% partition, 3.46% top | `make hold-area` |
| Idle standard-cell power | at most 15% of full load | 7.85% (7.76 of 98.83 mW) | `make idle-power` |
| Scan shift, ten chains at 25 MHz | every chain | all ten pass | `make scan-shift-top` |
| Floorplan and scan targets | clean | clean, both levels | `make chan-check`, `make top-check` |
| Scan chain ends off synchronizer first stages | guard acts | four cases pass | `make scan-guard-cases` |
| Four-state reset simulation | no unknown control output | pass | `make reset-xsim` |
| Top ports at release 1.2's shapes | all 288 | placed from `constraints/hist_top_pins.tcl` | `make top-pins` (generator), top flow |
| Hand-off SDC against sign-off | within 5 ps | within 1.7 ps (port budgets), clock tree paths of the top's Liberty within 0.1 ps of flat (0.02 ns allowed) | `make handoff` |

## The 125 MHz grade

The grade is the block closed at 8.00 ns (`clk`) and 16.00 ns (`clk_axi`)
at the slow corner, with the release's function, outlines, ports and pins
(*Angle-binned point histogrammer: specification*, section 15). It is
synthesized from the release's sources with one patch,
`eco/grade125/rtl.patch`, which forms the point merger's stream decisions
for both values of `m_axis_tready` so that the port selects last. `make
GRADE=125 ...` builds it into folders of its own (`build/hist_chan_125`,
`build/hist_top_125`); without `GRADE`, every target builds the release.
Its closure is recorded in `runs/grade125_closure.rst`.

The grade is not signed off. Its partition, unchanged by the mends (its
layout repeats byte for byte), ends SIGNOFF PASS in its `--record` run (29
checks). Its top's `--record` run ends SIGNOFF OPEN with 30 checks passing
and one open row in `signoff/pending`: the mutant bar stands at 25 of 30 as
the release's does (`tool:`). Setup is met by 0.043 ns at its worst
endpoint (`m_axis_tready` to `u_merger/m_axis_tdata[1]`) once the top's ECO
runs the SRAM input step (`runs/release_1.4.rst`, sections 2.3 and 6). Its
`frozen` check passes against the release's routed top: outline, ports,
pins and pin order are equal.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks | `signoff run signoff/hist_chan_125.toml --record` |
| Partition setup, slow corner | slack at least 0 | +0.123 ns | partition sign-off |
| Partition hold, fast corner | slack at least 0 | +0.080 ns | partition sign-off |
| Partition die area | at most 1,121,000 um2 | 1,120,180 um2 | partition sign-off `goals` |
| Top sign-off | SIGNOFF PASS | OPEN: 30 checks pass; mutants open (`tool:`) | `signoff run signoff/hist_top_125.toml --record` |
| Top setup, slow corner | slack at least 0 | +0.043 ns | top sign-off `slack` |
| Top hold, fast corner | slack at least 0 | +0.054 ns | top sign-off |
| Top drop-in for the release | outline, ports, pins, pin order kept | kept | top sign-off `frozen` |
| Top cells, synthesized | ceiling 28,000 | 11,642 | top sign-off |
| Sustained throughput | 4 photons per cycle | 4.000 | sign-off bench at 8.00 ns |
| Scan shift, ten chains at 25 MHz | every chain | all ten pass | `make GRADE=125 scan-shift-top` |
| Flat setup, slow corner | slack at least 0 | +0.042 ns | `make GRADE=125 flat-timing` |
| Flat hold, fast corner | slack at least 0 | +0.054 ns func, +0.074 ns shift | `make GRADE=125 flat-timing` |
| Flat insertion and skew | at most 5.1 ns and 0.7 ns | 2.704 ns, 0.268 ns | `make GRADE=125 clock-report` |
| Hold buffers | under 10% of cell area | 1.47% partition, 3.55% top | `make GRADE=125 hold-area` |
| Idle standard-cell power | at most 15% of full load | 8.16% (8.71 of 106.70 mW) | `make GRADE=125 idle-power` |
| Hand-off SDC against sign-off | within 5 ps | within 1.5 ps (port budgets) | `make GRADE=125 handoff` |
| Top antennas, diffusion counted only where joined at or below each metal | no item | no item, partitions included | `make GRADE=125 antenna-strict` |

## Use

The test command, which continuous integration runs, is

    make ci

It runs, beside each other, the release's checks and the grade's. The
release's half runs the sign-off command's lock, design, bench, coverage
and mutant checks, the reference model's tests, the four-state reset
simulation, the masking checks that stand in for the top's undecided
mutants, the bad-input cases of the ECO's split net finder, of the scan
chain guard and of the stricter antenna check, the partition flow through
placement with its place and floorplan checks and scan shift, and the
early sign-off of both levels.
The grade's half runs its lock, design, bench and mutant checks, the
merger's equivalence with the release's, the bench with the grade's
encoder interval, its partition's flow through placement with its
floorplan check, and both grade levels' early checks.
Other targets:

| Target | Does |
|---|---|
| `make bench` | testbench on the RTL, both levels |
| `make model` | Murphi model checks (needs `rumur`, outside CI) |
| `make chan-place`, `make chan-backend` | partition flow through placement, then to GDS, ECO and views |
| `make top-place`, `make top-backend` | top flow through placement, then to GDS, clock balance and ECO |
| `make chan-eco`, `make top-eco` | the scripted ECO on a level's routed database (the partition's runs `make chan-leaves` first, which moves late clock leaves to a nearer driver, and runs a second time when its extracted report still shows a hold miss or an electrical violation; the top's runs `make top-balance` first, which balances its clock branches to the partition flops) |
| `make chan-signoff`, `make top-signoff` | whole sign-off of a level |
| `make signoff` | both grades from a clean checkout, each in a make of its own with its log in `build/`: first both levels of each to GDS, ECOs included, then the sign-off of each level and the checks below |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and plain SDC of both levels into `build/handoff`, each level then timed in a plain `sta` session from those views against its sign-off figures (within 5 ps), the top's Liberty clock tree paths written from flat timing and checked within 0.02 ns, with a manifest of sizes, checksums and commits |
| `make flat-timing`, `make clock-report`, `make hold-area`, `make idle-power` | the project's own checks of the targets that sign-off does not measure, read from `build/handoff` |
| `make top-check`, `make top-port-report` | the top's floorplan check (channels, spine, clock pin distances) and the distance from every port to its register |
| `make reset-xsim`, `make scan-shift-top`, `make masking-checks` | four-state reset simulation, scan shift through all ten chains, checkers bound into the RTL for the undecided mutants |
| `make scan-guard-cases` | the scan chain guard on a small block whose chain would end on a synchronizer's first stage, and on two bad settings |
| `make antenna-strict`, `make antenna-strict-cases` | the kit's antenna rules on the top's GDS, the partitions included, with a diffusion counted at a metal step only where it joins at or below it; and that check on a long wire on a gate, a short stub, and a long wire whose diffusion joins only through Metal2 (which the kit's own deck passes) |
| `make figures` | the generated tables of the clock distribution, hold closure, idle power and integration documents |
| `make reports-cases` | the bad-input cases of the project's own checks, the hand-off SDC comparison's included (`make handoff-cases`) |
| `make GRADE=125 TARGET` | any target above for the 125 MHz grade, in its own folders (`build/hist_chan_125`, `build/hist_top_125`, `build/handoff_125`) |
| `make GRADE=125 grade-src`, `grade-equiv`, `grade-bench` | the grade's patched sources in `build/grade125/src`, the proof that its merger equals the release's, and the bench with a 125-cycle encoder interval |
| `make top-pins PIN_SOURCE=ODB` | both grades' port shapes copied from a routed top into `constraints/hist_top_pins.tcl` (written from release 1.2's, which commit fa7852f builds) |

## Open items

- The top's mutant row (`hist_top:mutants:all`, `tool:`): 25 of 30
  caught, 26 needed, survivors 12, 13, 18, 22 and 29 undecided by the
  sign-off proofs at their 20 s limit or with the SRAM and clock gate cells
  cut out. None changes a top port (`signoff/pending`); `make
  masking-checks` runs a checker for each on every bench run. The grade's
  row is the same (survivors 12, 13, 18, 23 and 29). Both checks were run
  again with signoff 1.6d on release 1.4's sources and final layouts and
  left the same five.
- Global placement of the release's top does not repeat exactly between
  checkouts. A clean-clone `make signoff` (commit 23473cf) rebuilt both
  partitions and the grade's top byte for byte, but the release's top
  parted from the working build at global placement and failed sign-off's
  `electrical` check on one SRAM input (`u_point_fifo` `A_DIN[20]`,
  0.622 ns against 0.595 ns), because the top's ECO then lacked the
  partition's SRAM input step. The top's ECO now runs it (commit e7654fa).
  Both tops on record were made again by that ECO from their balanced
  databases; the grade's came out byte-equal to a trial of it on the clone.
  On the clone's own release top the same ECO gave SIGNOFF OPEN in a whole
  sign-off run without `--record`: 29 checks pass, setup +0.235 ns, hold
  +0.064 ns, and the mutant row is open as on the working build's
  (`runs/release_1.4.rst`, section 6). `make signoff` was not repeated on a
  clean clone of the final commit.
- Found by reading the RTL and left alone (not simulated): when both banks
  of a partition drop a share in the same cycle, `st_drop` gives one pulse
  for the two, so `BUSY_DROPS` would count one share fewer than were
  dropped (`rtl/chan/hist_chan.sv`). It needs a pending close in both
  banks at once.
- Found by the testbench and left open: the Python reference model issues
  an early end's lower close in cycle k rather than k + 1 (specification,
  section 4.4), and the testbench's model decides the shadow copy from the
  reset port at ts + 7 rather than from the AXI domain at ts + 4.
- `make GRADE=125 grade-bench` timed out twice here in its Verilator build
  (20 and 30 minutes) beside sign-off runs. With an hour's limit and the
  split, -O1 build it passed in continuous integration on release 1.4's
  sources.
- The hand-off SDC was read by OpenSTA only.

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
