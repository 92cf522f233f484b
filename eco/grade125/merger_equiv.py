# ===========================================================================
# merger_equiv.py : grade's point merger against release 1.2's
# ===========================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MODULE_FILES = {
    "gold": ["rtl/hist_pkg.sv", "rtl/top/point_merger.sv"],
    "gate": ["rtl/hist_pkg.sv", "rtl/top/late_select.sv", "rtl/top/point_merger.sv"],
}


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                            timeout=600)
    return result.returncode, log.read_text() if log.is_file() else result.stderr


def main():
    parser = argparse.ArgumentParser(description="Equivalence of the grade's point merger with release 1.2's")
    parser.add_argument("--gold", type=Path, default=Path("."), help="release sources")
    parser.add_argument("--gate", type=Path, default=Path("build/grade125/src"), help="grade sources")
    parser.add_argument("--work", type=Path, default=Path("build/own_checks/merger_equiv"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Each side elaborated, flattened and written on its own
    for side, folder in (("gold", args.gold), ("gate", args.gate)):
        files = [folder / name for name in MODULE_FILES[side]]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            print(f"FAIL: missing file {', '.join(missing)}")
            return 1
        script = (f"read_slang --top point_merger {' '.join(map(str, files))}; hierarchy -top point_merger; "
                  f"flatten; proc; rename point_merger {side}; write_rtlil {args.work / side}.il")
        code, text = yosys(script, args.work / f"{side}.log")
        if code != 0:
            print(f"FAIL: elaboration of {side} failed, see {args.work / side}.log")
            return 1

    # Registers matched by name, outputs and next states proved
    script = (f"read_rtlil {args.work / 'gold'}.il; read_rtlil {args.work / 'gate'}.il; opt_clean; async2sync; "
              "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status")
    code, text = yosys(script, args.work / "equiv.log")
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                      text)
    if code != 0 or not found:
        print(f"FAIL: equivalence run failed or unread, see {args.work / 'equiv.log'}")
        return 1
    cells, proven, unproven = map(int, found.groups())
    if cells == 0 or unproven != 0 or "Equivalence successfully proven!" not in text:
        print(f"FAIL: {unproven} of {cells} points unproven, see {args.work / 'equiv.log'}")
        return 1
    print(f"MERGER EQUIV PASS: {proven} of {cells} points proven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
