#!/usr/bin/env python3
# ===========================================================================
# reset_xsim.py : four-state reset simulation of hist_top
# ===========================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SRAM_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


# The clock gate sg13g2_slgcp_1 comes from the kit's own model
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout)
    return result


def rtl_files(design, work, patches):
    files = [Path(name) for name in design["files"]]
    for name in files:
        if not (ROOT / name).is_file():
            raise CheckError(f"RTL file {name} not found")
    if not patches:
        return [ROOT / name for name in files]

    # Patches apply to a run-time copy, never to the checkout
    source = work / "src"
    shutil.rmtree(source, ignore_errors=True)
    for name in files:
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, source / name)

    # Patches name files from the folder that holds rtl/, which the design
    # files of a patched copy place under build/
    if "rtl" not in files[0].parts:
        raise CheckError(f"RTL file {files[0]} is not under an rtl/ folder")
    base = source / Path(*files[0].parts[:files[0].parts.index("rtl")])
    for patch in patches:
        if not patch.is_file():
            raise CheckError(f"patch {patch} not found")
        result = run(["patch", "-p1", "--batch", "--forward", "-d", str(base), "-i", str(patch.resolve())],
                     work / "patch.log", 60)
        if result.returncode != 0:
            raise CheckError(f"patch {patch} does not apply, see {work / 'patch.log'}")
        print(f"Applied {patch}")
    return [source / name for name in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of hist_top (Icarus)")
    parser.add_argument("--patch", action="append", default=[], type=Path,
                        help="patch applied to a run-time copy of the RTL")
    parser.add_argument("--design", type=Path, default=Path("designs/hist_top.json"),
                        help="design file, relative to the project root")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/reset_xsim")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        # Tools and inputs
        for tool in ("iverilog", "vvp", "patch"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(pdk) / "ihp-sg13g2/libs.ref"
        models = [kit / "sg13g2_sram/verilog" / name for name in SRAM_MODELS]
        models += [kit / "sg13g2_stdcell/verilog" / name for name in CELL_MODELS]
        bench = ROOT / "tests/reset_xsim_tb.sv"
        for path in models + [bench]:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        design_file = ROOT / args.design
        if not design_file.is_file():
            raise CheckError(f"{args.design} not found")
        design = json.loads(design_file.read_text())

        args.work.mkdir(parents=True, exist_ok=True)
        files = rtl_files(design, args.work, args.patch)

        # Compile
        image = args.work / "reset_xsim.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
                   "-s", "reset_xsim_tb", "-o", str(image), str(bench)]
        command += [str(path) for path in files + models]
        result = run(command, args.work / "compile.log", 120, cwd=ROOT)
        if result.returncode != 0 or not image.is_file():
            print(result.stdout[-3000:])
            raise CheckError(f"compile failed, see {args.work / 'compile.log'}")

        # Simulate
        result = run(["vvp", "-n", str(image)], args.work / "sim.log", args.timeout, cwd=ROOT)
        lines = [line for line in result.stdout.splitlines() if line.startswith("XSIM")]
        for line in lines:
            print(line)
        if result.returncode != 0:
            raise CheckError(f"vvp exited with {result.returncode}, see {args.work / 'sim.log'}")
        if any(line.startswith(("XSIM ERROR", "XSIM FAIL")) for line in lines):
            raise CheckError("unknown values at the outputs")
        if not any(line.startswith("XSIM PASS") for line in lines):
            raise CheckError(f"simulation ended without a verdict, see {args.work / 'sim.log'}")

    except CheckError as error:
        print(f"RESET XSIM FAIL: {error} ({time.monotonic() - start:.1f} s)")
        return 1

    print(f"RESET XSIM PASS ({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
