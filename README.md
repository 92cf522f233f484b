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

The design is **not signed off**. This is release 1.1
(`runs/release_1.1.rst`), with both layouts built from commit b8b0c03. It
closes the hand-off faults of release 1.0 (`runs/release_1.0.rst`): the
hand-off SDC is plain SDC that a timer reads as delivered and that
reproduces the sign-off slacks within 5 ps, the partition's setup margin is
+0.392 ns (from +0.012 ns), the clock enters through a buffer beside its
port, and both levels carry spare cells for metal-only ECOs. The partition's
sign-off and release runs end SIGNOFF PASS. The top's end SIGNOFF OPEN and
FAIL on its mutant bar alone (25 of 30 caught, 26 needed): the five
survivors change no port, and the sign-off proofs leave them undecided, run
again for this release, so their item in `signoff/pending` carries a `tool:`
reason and `make masking-checks` (in CI) stands in, showing on all ten bench
runs that their effects stay inside the design (`runs/hist_top_mutants.rst`).
Every one of the project's own checks passes on these layouts.
`make signoff` on a clean clone of the release commit rebuilt both layouts
equal to these (DEFs byte for byte, GDS by `strmcmp`) in 60 minutes
at `CORES=6`, and its sign-off runs and own checks gave the same verdicts
and figures (`runs/release_1.1.rst`, section 6). The whole `make signoff`
took 90 minutes here at `CORES=6` and exited 0; the time varies by
machine, and 185 minutes have been seen at `CORES=6` elsewhere.

## Targets and results

The RTL is frozen at commit d218f08 (`runs/rtl_freeze.rst`). Each figure
below names the run that produced it, on the layouts built from commit
b8b0c03; the runs are recorded in `runs/release_1.1.rst`. Figures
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
| Partition sign-off | SIGNOFF PASS | PASS, 30 checks (release run) | `make chan-signoff`, `--release` |
| Partition setup, slow corner | slack at least 0 | +0.392 ns | partition sign-off (`runs/signoff.csv`) |
| Partition hold, fast corner | slack at least 0 | +0.031 ns | partition sign-off |
| Partition DRC, LVS, antennas | clean | clean | partition sign-off |
| Partition static IR drop | at most 2.0% | 0.13% | partition sign-off |
| Top sign-off | SIGNOFF PASS | OPEN, 29 checks pass, mutants open (`tool:`) | `make top-signoff` |
| Top setup, slow corner | slack at least 0 | +0.396 ns | top sign-off |
| Top hold, fast corner | slack at least 0 | +0.078 ns | top sign-off |
| Top DRC, LVS, antennas | clean | clean | top sign-off |
| Top static IR drop | at most 1.0% | 0.10% | top sign-off |
| Flat setup, slow corner | slack at least 0 | +0.396 ns (partition paths +0.391 ns) | `make flat-timing` |
| Flat hold, fast corner | slack at least 0 | +0.032 ns func, +0.090 ns shift | `make flat-timing` |
| Flat insertion, clk to every sink | at most 5.1 ns | 2.458 ns | `make clock-report` |
| Flat skew, all core sinks | at most 0.7 ns | 0.416 ns | `make clock-report` |
| Partition insertion from its pin | at most 2.4 ns | 1.422 ns | `make clock-report-partition` |
| Partition skew | at most 0.30 ns | 0.238 ns alone, 0.238 ns flat | `make clock-report-partition`, `make clock-report` |
| Top branches against partition flops | within 0.10 ns | -0.050 to +0.007 ns flat, slow corner | `make clock-report` |
| Hold buffers | under 10% of cell area | 1.37% partition, 3.21% top | `make hold-area` |
| Idle standard-cell power | at most 15% of full load | 8.00% (7.77 of 97.07 mW) | `make idle-power` |
| Scan shift, ten chains at 25 MHz | every chain | all ten pass | `make scan-shift-top` |
| Four-state reset simulation | no unknown control output | pass | `make reset-xsim` |
| Slew and load limits | none over | none over, both levels | sign-off `electrical` |
| Mutants caught, all draw | 26 of 30 | 26 partition, 25 top (open, `tool:`) | sign-off `mutants` |
| Clock input buffer | within about 20 um of `clk` | 16.5 um, 9.8 fF on the port net | top clock report (`make top-backend`) |
| Hand-off SDC against sign-off | within 5 ps | within 1.6 ps (slack), 2.8 ps (budgets) | `make handoff` |
| Spare cells | about 1% of each level's cells | 20 groups (200 cells) partition, 16 (160) top | flow logs, specification section 10.4 |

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
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, then sign-off and the checks below (80 to 90 minutes here at `CORES=6`, 185 minutes on another machine; it varies by machine) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and plain SDC of both levels into `build/handoff`, each level then timed in a plain `sta` session from those views against its sign-off figures (within 5 ps), with a manifest of sizes, checksums and commits |
| `make flat-timing`, `make clock-report`, `make hold-area`, `make idle-power` | the project's own checks of the targets that sign-off does not measure, read from `build/handoff` |
| `make top-check`, `make top-port-report` | the top's floorplan check (channels, spine, clock pin distances) and the distance from every port to its register |
| `make reset-xsim`, `make scan-shift-top`, `make masking-checks` | four-state reset simulation, scan shift through all ten chains, checkers bound into the RTL for the undecided mutants |
| `make figures` | the generated tables of the clock distribution, hold closure, idle power and integration documents |
| `make reports-cases` | the bad-input cases of the project's own checks, the hand-off SDC comparison's included (`make handoff-cases`) |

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
