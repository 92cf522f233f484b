# ===========================================================================
# hold_buffer_area.py : hold buffer area against cell area, per level
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import odb

LIMIT_PCT = 10.0

# repair_timing names its hold buffers hold<N>, the ECOs name theirs
# eco_hold<N> and, at the reset synchronizer inputs, eco_reset_hold<N>. A
# hierarchical name keeps its parent's prefix.
HOLD_NAME = re.compile(r"(^|/)(eco_)?(reset_)?hold[\d_]*$")

# Standard-cell area as sign-off counts it: no fill, decap or tap.
NOT_COUNTED = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef"


class CheckError(Exception):
    pass


def read_block(path):
    database = odb.dbDatabase.create()
    if path.suffix == ".def":
        odb.read_lef(database, str(KIT_LEF / "sg13g2_tech.lef"))
        odb.read_lef(database, str(KIT_LEF / "sg13g2_stdcell.lef"))
        odb.read_def(database.getTech(), str(path))
    else:
        odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    delay_area = 0.0
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_COUNTED:
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if master.getName().startswith("sg13g2_dlygate"):
            delay_area += area
        if HOLD_NAME.search(inst.getName()):
            hold_area += area
            hold_count += 1
            hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1
    return cell_area, hold_area, hold_count, delay_area, hold_masters


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area over standard-cell area, per level")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DATABASE",
                        help="level name and its routed database (.odb, or .def on the kit's LEF)")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    failures = []
    print(f"{'level':<10} {'cells um2':>12} {'hold um2':>10} {'hold cells':>10} {'delay um2':>10} {'share %':>8}")
    for level in args.levels:
        name, _, path = level.partition("=")
        path = Path(path)
        try:
            if not path.is_file():
                raise CheckError(f"missing file {path}")
            cell_area, hold_area, hold_count, delay_area, hold_masters = measure(read_block(path))
            if cell_area <= 0.0:
                raise CheckError(f"{path} has no standard cells")
        except CheckError as error:
            failures.append(f"{name}: {error}")
            print(f"{name:<10} {'-':>12} {'-':>10} {'-':>10} {'-':>10} {'-':>8}")
            continue

        share = 100.0 * hold_area / cell_area
        print(f"{name:<10} {cell_area:12.1f} {hold_area:10.1f} {hold_count:10d} {delay_area:10.1f} {share:8.2f}")
        for master, count in sorted(hold_masters.items()):
            print(f"{'':<10} {count:6d} {master}")
        print(f"FIGURE hold_buffer_area_{name}_pct {share:.3f}")
        if share >= args.limit_pct:
            failures.append(f"{name}: hold buffers are {share:.2f}% of cell area, limit {args.limit_pct}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("hold_buffer_area: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
