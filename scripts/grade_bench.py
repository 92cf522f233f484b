#!/usr/bin/env python3
# ===========================================================================
# grade_bench.py : 125 MHz grade bench runs at 125-cycle encoder interval
# ===========================================================================

import argparse
import json
import os
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from masking_checks import CLOCK_GATE
from reset_xsim import SRAM_MODELS, CheckError, run

ROOT = Path(__file__).resolve().parent.parent

DESIGN = ROOT / "designs/hist_top_125.json"
WRAPPER = ROOT / "tests/grade/hist_tb_125.sv"
ENCODER_INTERVAL = 125
# Beside sign-off runs and the masking build, the build of the whole top
# with the release 1.4 bench ran past 30 minutes; one that has not ended
# after an hour fails.
BUILD_TIMEOUT = 3600

# Verilator's own notices after $finish, which are not bench output
TOOL_LINE = re.compile(r"^- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")
ERROR_LINE = re.compile(r"%Error|%Fatal|Assertion failed|^ERROR")
INTERVAL_LINE = re.compile(r"^GRADE encoder interval (\d+) cycles$")
CLOCK_LINE = re.compile(r"^test (\S+), clock period (\S+) ns$")


def judge(test, returncode, output, period):
    faults = []
    if returncode != 0:
        faults.append(f"exit code {returncode}")
    lines = [line for line in output.splitlines() if not TOOL_LINE.match(line)]
    if not lines:
        return faults + ["no output"]

    if lines[-1] != "BENCH PASS":
        faults.append(f"last line '{lines[-1]}'")
    failures = [line for line in lines if "BENCH FAIL" in line]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    if failures and failures[-1] != lines[-1]:
        faults.append(failures[-1])
    if errors:
        faults.append(f"{len(errors)} error lines, first '{errors[0]}'")

    intervals = [INTERVAL_LINE.match(line).group(1) for line in lines if INTERVAL_LINE.match(line)]
    if len(intervals) != 1:
        faults.append(f"{len(intervals)} encoder interval lines")
    elif int(intervals[0]) != ENCODER_INTERVAL:
        faults.append(f"encoder interval {intervals[0]} cycles")

    clocks = [CLOCK_LINE.match(line).groups() for line in lines if CLOCK_LINE.match(line)]
    name = dict(arg.lstrip("+").split("=", 1) for arg in test.split() if "=" in arg).get("test")
    if len(clocks) != 1:
        faults.append(f"{len(clocks)} clock lines")
    elif clocks[0] != (name, f"{period:.2f}"):
        faults.append(f"bench ran test {clocks[0][0]} at {clocks[0][1]} ns")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Bench runs of the 125 MHz grade at a 125-cycle encoder interval (Verilator)")
    parser.add_argument("--rtl", type=Path,
                        help="copy of the design file's source folder, read for rtl/ only; "
                             "the bench stays the design file's (default: that folder)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/grade_bench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()
    start = time.monotonic()
    work = args.work.resolve()

    try:
        # Tools and inputs
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        models = [Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in SRAM_MODELS]
        if not DESIGN.is_file():
            raise CheckError(f"{DESIGN} not found")
        design = json.loads(DESIGN.read_text())
        bench = design["bench"]

        # RTL files keep their place below rtl/ in another copy
        parts = [Path(name).parts for name in design["files"]]
        sources = {Path(*part[:part.index("rtl")]) for part in parts if "rtl" in part}
        if not parts or any("rtl" not in part for part in parts) or len(sources) != 1:
            raise CheckError(f"RTL files of {DESIGN.name} are not below one rtl/ folder")
        source = sources.pop()
        rtl = (args.rtl or ROOT / source).resolve()
        files = [rtl / Path(name).relative_to(source) for name in design["files"]]
        bench_files = [ROOT / name for name in bench["files"]]
        for path in models + [CLOCK_GATE, WRAPPER] + files + bench_files:
            if not path.is_file():
                raise CheckError(f"{path} not found")

        # Build
        work.mkdir(parents=True, exist_ok=True)
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                   "--top-module", "hist_tb_125", "--Mdir", str(objects), "-o", "bench",
                   "--build-jobs", str(args.jobs), "--output-split", "20000", "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
        command += [str(path) for path in models + [CLOCK_GATE] + files + bench_files + [WRAPPER]]
        result = run(command, work / "build.log", BUILD_TIMEOUT, cwd=ROOT)
        image = objects / "bench"
        if result.returncode != 0 or not image.is_file():
            print(result.stdout[-3000:])
            raise CheckError(f"build failed, see {work / 'build.log'}")
        print(f"Built hist_tb_125 on {args.rtl or source} ({time.monotonic() - start:.1f} s)")

        # Runs
        period = design["clocks"][0]["period_ns"]
        tests = bench["plusargs"]

        def bench_run(test):
            name = test.replace("+", "").replace(" ", ",")
            log = work / f"{name}.log"
            try:
                result = run([str(image), *test.split(), f"+period_ns={period}"], log, args.timeout, cwd=ROOT)
            except CheckError as error:
                log.write_text(f"{error}\n")
                return name, [str(error)]
            return name, judge(test, result.returncode, result.stdout, period)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = list(pool.map(bench_run, tests))

        failed = []
        for name, faults in outcomes:
            print(f"{'FAIL' if faults else 'PASS'}  {name}")
            for fault in faults:
                print(f"      {fault}")
            if faults:
                failed.append(name)
        if failed:
            raise CheckError(f"{len(failed)} of {len(tests)} runs failed: {', '.join(failed)}")

    except CheckError as error:
        print(f"GRADE BENCH FAIL: {error} ({time.monotonic() - start:.1f} s)")
        return 1

    print(f"GRADE BENCH PASS: {len(tests)} runs at {ENCODER_INTERVAL} cycles per encoder sample "
          f"and {period:.2f} ns ({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
