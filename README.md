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

The design is **not signed off**. Its layouts were built from commit
aab1b48 in the fourth pass (`runs/signoff_fourth_pass.rst`); release 1.0
(`runs/release_1.0.rst`) was the third pass. The partition's whole sign-off
ends SIGNOFF PASS. The top's ends SIGNOFF OPEN, with only its mutant bar
open (25 of 30 caught, 26 needed): the five survivors change no port, and
the sign-off proofs leave them undecided, with `patience = 12` too and again
in this pass, so their item in `signoff/pending` carries a `tool:` reason
and `make masking-checks` (in CI) stands in, showing on all ten bench runs
that their effects stay inside the design (`runs/hist_top_mutants.rst`).
Every one of the project's own checks passes on these layouts, the flat
clock balance and the partition's clock spread included.
`make signoff` on a clean clone of commit 6234364 rebuilt both layouts
equal to these (DEFs byte for byte, GDS by `strmcmp`) with every sign-off
and own-check figure equal, in 79 minutes (`runs/signoff_fourth_pass.rst`,
section 8).

## Targets and results

The RTL is frozen at commit d218f08 (`runs/rtl_freeze.rst`). Each figure
below names the run that produced it, on the layouts built from commit
aab1b48; the runs are recorded in `runs/signoff_fourth_pass.rst`. Figures
of the top rest on the partition's abstract views, and the flat figures on
both levels' extracted netlists read from the hand-off views.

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
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks | `make chan-signoff` |
| Partition setup, slow corner | slack at least 0 | +0.012 ns | partition sign-off (`runs/signoff.csv`) |
| Partition hold, fast corner | slack at least 0 | +0.074 ns | partition sign-off |
| Partition DRC, LVS, antennas | clean | clean | partition sign-off |
| Partition static IR drop | at most 2.0% | 0.13% | partition sign-off |
| Top sign-off | SIGNOFF PASS | OPEN, 30 checks pass, mutants open (`tool:`) | `make top-signoff` |
| Top setup, slow corner | slack at least 0 | +0.310 ns | top sign-off |
| Top hold, fast corner | slack at least 0 | +0.063 ns | top sign-off |
| Top DRC, LVS, antennas | clean | clean | top sign-off |
| Top static IR drop | at most 1.0% | 0.09% | top sign-off |
| Flat setup, slow corner | slack at least 0 | +0.019 ns | `make flat-timing` |
| Flat hold, fast corner | slack at least 0 | +0.064 ns (func and shift) | `make flat-timing` |
| Flat insertion, clk to every sink | at most 5.1 ns | 2.515 ns | `make clock-report` |
| Flat skew, all core sinks | at most 0.7 ns | 0.352 ns | `make clock-report` |
| Partition insertion from its pin | at most 2.4 ns | 1.372 ns | `make clock-report-partition` |
| Partition skew | at most 0.30 ns | 0.183 ns alone, 0.183 ns flat | `make clock-report-partition`, `make clock-report` |
| Top branches against partition flops | within 0.10 ns | -0.039 to +0.004 ns flat, slow corner | `make clock-report` |
| Hold buffers | under 10% of cell area | 2.06% partition, 3.00% top | `make hold-area` |
| Idle standard-cell power | at most 15% of full load | 7.96% (7.72 of 96.94 mW) | `make idle-power` |
| Scan shift, ten chains at 25 MHz | every chain | all ten pass | `make scan-shift-top` |
| Four-state reset simulation | no unknown control output | pass | `make reset-xsim` |
| Slew and load limits | none over | none over, both levels | sign-off `electrical` |
| Mutants caught, all draw | 26 of 30 | 26 partition, 25 top (open, `tool:`) | sign-off `mutants` |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's tests, the four-state reset simulation, the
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
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, then sign-off and the checks below (about 80 minutes) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff`, with a manifest of sizes, checksums and commits |
| `make flat-timing`, `make clock-report`, `make hold-area`, `make idle-power` | the project's own checks of the targets that sign-off does not measure, read from `build/handoff` |
| `make top-check`, `make top-port-report` | the top's floorplan check (channels, spine, clock pin distances) and the distance from every port to its register |
| `make reset-xsim`, `make scan-shift-top`, `make masking-checks` | four-state reset simulation, scan shift through all ten chains, checkers bound into the RTL for the undecided mutants |
| `make figures` | the generated tables of the clock distribution, hold closure, idle power and integration documents |
| `make reports-cases` | the bad-input cases of the project's own checks |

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
