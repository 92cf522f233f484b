#!/usr/bin/env python3
# ===========================================================================
# masking_checks.py : top bench runs with the internal masking checks
# ===========================================================================

import argparse
import json
import os
import shutil
import sys
import time
from pathlib import Path

from reset_xsim import SRAM_MODELS, CheckError, rtl_files, run

ROOT = Path(__file__).resolve().parent.parent

CHECKS = ROOT / "tests/masking_checks.sv"
CLOCK_GATE = ROOT / "tests/sg13g2_slgcp_1.v"

# Checkers bound for one design alone, and the checkers that must report
# from every run of it: those in the instances of that design's survivors
DESIGN_CHECKS = {
    "hist_top":     ([], ["u_chan3.u_ready_check", "u_chan0.u_busy_check"]),
    "hist_top_125": ([], ["u_chan3.u_ready_check", "u_chan0.u_busy_check"]),
}


def main():
    parser = argparse.ArgumentParser(description="Top bench runs with the masking checks bound in (Verilator)")
    parser.add_argument("--patch", action="append", default=[], type=Path,
                        help="patch applied to a run-time copy of the RTL")
    parser.add_argument("--test", action="append", default=[],
                        help="bench run, as its plusargs; default: every run of the design file")
    parser.add_argument("--design", type=Path, default=Path("designs/hist_top.json"),
                        help="design file, relative to the project root")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/masking_checks")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        # Tools and inputs
        for tool in ("verilator", "patch"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        models = [Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in SRAM_MODELS]
        for path in models + [CHECKS, CLOCK_GATE]:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        design_file = ROOT / args.design
        if not design_file.is_file():
            raise CheckError(f"{args.design} not found")
        design = json.loads(design_file.read_text())
        own_checks, required = DESIGN_CHECKS.get(design_file.stem, ([], []))
        for path in own_checks:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        bench = design["bench"]
        tests = args.test or bench["plusargs"]

        args.work.mkdir(parents=True, exist_ok=True)
        files = rtl_files(design, args.work, args.patch)

        # Build
        objects = args.work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                   "--top-module", bench["top"], "--Mdir", str(objects), "-o", "bench",
                   "--build-jobs", str(args.jobs), "--output-split", "20000", "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
        command += [str(path) for path in models + [CLOCK_GATE] + files + [CHECKS] + own_checks]
        command += [str(ROOT / name) for name in bench["files"]]
        # Beside the rest of continuous integration on a loaded machine, the
        # build of the whole top ran past 15 minutes, and the grade's build of
        # the same bench past 30; one that has not ended after an hour fails.
        result = run(command, args.work / "build.log", 3600, cwd=ROOT)
        image = objects / "bench"
        if result.returncode != 0 or not image.is_file():
            print(result.stdout[-3000:])
            raise CheckError(f"build failed, see {args.work / 'build.log'}")

        # Runs
        failed = []
        period = design["clocks"][0]["period_ns"]
        for test in tests:
            name = test.replace("+", "").replace(" ", ",")
            log = args.work / f"{name}.log"
            result = run([str(image), *test.split(), f"+period_ns={period}"], log, args.timeout, cwd=ROOT)
            lines = result.stdout.splitlines()
            masking = [line for line in lines if line.startswith("MASKING")]
            silent = [checker for checker in required
                      if not any(line.startswith("MASKING ") and f".{checker} " in line for line in masking)]
            passed = (result.returncode == 0 and lines and any(line == "BENCH PASS" for line in lines)
                      and masking and not silent
                      and not any(line.startswith("MASKING FAIL") for line in masking))
            print(f"{'PASS' if passed else 'FAIL'}  {name}")
            shown = [line for line in masking if line.startswith("MASKING FAIL")][:12]
            shown += [line for line in masking if not line.startswith("MASKING FAIL") and not line.endswith(" 0 misses")]
            for line in shown:
                print(f"      {line}")
            if not masking:
                print("      no masking check reported")
            for checker in silent:
                print(f"      no report from {checker}")
            if not passed:
                failed.append(name)
        if failed:
            raise CheckError(f"{len(failed)} of {len(tests)} runs failed: {', '.join(failed)}")

    except CheckError as error:
        print(f"MASKING CHECKS FAIL: {error} ({time.monotonic() - start:.1f} s)")
        return 1

    print(f"MASKING CHECKS PASS: {len(tests)} runs ({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
