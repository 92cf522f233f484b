# ===========================================================================
# hold_closure.py : hold cells by path class, worst hold paths, margins
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from flat_timing import add_design_arguments, run_sessions
from rst_table import add_output_arguments, banner, headings, number, table

AREA_LIMIT_PCT = 10.0
MODES = ["func", "shift"]
SCOPES = {"partition": "hist_chan", "top": "hist_top", "flat": "flat"}
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
CLASSES = ["reset synchronizers and reset ports", "scan paths", "into SRAM inputs", "from SRAM outputs",
           "from the top into the partition", "from the partition to the top",
           "into the partitions", "from the partitions", "behind input ports", "ahead of output ports",
           "register to register", "no timed path"]


class FigureError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def run(args, scope, modes, corner, hold_cells):
    args.scope = scope
    if args.reuse:
        return
    top, plan, results = run_sessions(args, modes, [corner], hold_cells=hold_cells)
    for (mode, corner), (figures, error) in zip(plan, results):
        if error:
            raise FigureError(f"{scope} {mode} {corner}: {error}")


def read_rows(path, width):
    if not path.is_file():
        raise FigureError(f"missing file {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    for row in rows:
        if len(row) != width:
            raise FigureError(f"{path}: unparsed line {row}")
    return rows


def read_paths(path):
    return [{"start": row[0], "end": row[1], "slack": float(row[2]), "launch": float(row[3]),
             "capture": float(row[4]), "hold_cells": int(row[5]), "hold_delay": float(row[6])}
            for row in read_rows(path, 7)]


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
def classify(row, scope):
    _, name, master, start, start_kind, end, end_kind, slack = row
    if start == "-":
        return "no timed path"
    end_pin = end_kind.rsplit(":", 1)[-1]
    end_cell = end_kind.split(":")[1] if end_kind.startswith("pin:") else ""
    start_cell = start_kind.split(":")[1] if start_kind.startswith("pin:") else ""
    if re.match(r"rst", start) or re.search(r"u_\w*reset\w*/", end):
        return "reset synchronizers and reset ports"
    if end_pin == "SCD" or re.match(r"scan_|test_mode", start) or re.match(r"scan_out", end):
        return "scan paths"
    if end_cell.startswith("RM_"):
        return "into SRAM inputs"
    if start_cell.startswith("RM_"):
        return "from SRAM outputs"
    if scope == "partition" and start_kind == "port:input":
        return "from the top into the partition"
    if scope == "partition" and end_kind == "port:output":
        return "from the partition to the top"
    if end_cell.startswith("hist_chan"):
        return "into the partitions"
    if start_cell.startswith("hist_chan"):
        return "from the partitions"
    if start_kind == "port:input":
        return "behind input ports"
    if end_kind == "port:output":
        return "ahead of output ports"
    return "register to register"


def cell_areas():
    if not KIT_LEF.is_file():
        raise FigureError(f"missing file {KIT_LEF}")
    areas = {}
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+(\S+) BY (\S+)", KIT_LEF.read_text(), re.S):
        areas[name] = float(width) * float(height)
    return areas


def level_areas(databases):
    """Standard-cell area of each level, as the hold-area check counts it."""
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", "scripts/hold_buffer_area.py"]
    command += [f"{level}={path}" for level, path in databases.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    areas = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in databases and len(fields) >= 6 and fields[1] != "-":
            areas[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
    missing = [level for level in databases if level not in areas]
    if missing:
        raise FigureError(f"hold_buffer_area.py gave no area for {', '.join(missing)}: {result.stdout[-400:]}")
    return areas


def class_section(work, areas, masters):
    out = ["Each hold cell is classed by the worst hold path through it, at the fast corner in either mode, "
           "from the start and end of that path. The count and area of each class are given in the following "
           "table, with the share of each level's standard-cell area.\n"]
    rows = []
    totals = {}
    for scope in ("partition", "top"):
        level = SCOPES[scope]
        chosen = {}
        for mode in MODES:
            for row in read_rows(work / scope / f"{mode}_fast" / "hold_cells.tsv", 8):
                slack = float(row[7]) if row[7] != "-" else float("inf")
                if row[1] not in chosen or slack < chosen[row[1]][0]:
                    chosen[row[1]] = (slack, row)
        count = Counter()
        area = Counter()
        for slack, row in chosen.values():
            kind = classify(row, scope)
            if row[2] not in masters:
                raise FigureError(f"no area for {row[2]}")
            count[kind] += 1
            area[kind] += masters[row[2]]
        cell_area, checked_area, checked_count = areas[level]
        if sum(count.values()) != checked_count:
            raise FigureError(f"{level}: {sum(count.values())} hold cells classed, the hold-area check "
                              f"counts {checked_count}")
        for kind in CLASSES:
            if count[kind]:
                rows.append([level, kind, count[kind], f"{area[kind]:,.1f}", f"{100 * area[kind] / cell_area:.2f}"])
        share = 100 * sum(area.values()) / cell_area
        totals[level] = share
        rows.append([level, "all hold cells", sum(count.values()), f"{sum(area.values()):,.1f}", f"{share:.2f}"])
    out.append(table(["Level", "Class", "Cells", "Area (um2)", "Share (%)"], rows, right={2, 3, 4}))
    out.append("The standard-cell areas are "
               + " and ".join(f"{areas[level][0]:,.0f} um2 for ``{level}``" for level in ("hist_chan", "hist_top"))
               + ", as the hold-area check counts them, without fill, tap and end cells. The specification "
               "allows 10% at each level: " + ", ".join(f"``{level}`` uses {share:.2f}%"
                                                          for level, share in totals.items()) + ".\n")
    return "\n".join(out), totals


def paths_section(work):
    out = ["The ten worst hold paths of each level alone and of the flat design, at the fast corner in each "
           "mode, are given in the following tables. Launch is the clock arrival at the launching register or "
           "SRAM (or the data arrival at an input port), and capture the clock arrival at the capturing pin, in "
           "ns, with the sign-off derates.\n"]
    worst = {}
    for scope in ("partition", "top", "flat"):
        for mode in MODES:
            paths = sorted(read_paths(work / scope / f"{mode}_fast" / f"paths_min_{mode}_fast.tsv"), key=lambda path: path["slack"])
            if not paths:
                raise FigureError(f"{scope} {mode}: no hold path reported")
            worst[(scope, mode)] = paths[0]["slack"]
            title = f"{SCOPES[scope] if scope != 'flat' else 'Flat'}, mode ``{mode}``"
            out.append(f"{title}:\n")
            rows = [[f"``{path['start']}``", f"``{path['end']}``", number(path["launch"]), number(path["capture"]),
                     number(path["slack"])] for path in paths[:10]]
            out.append(table(["Start", "End", "Launch", "Capture", "Slack"], rows, right={2, 3, 4}))
    return "\n".join(out), worst


def setup_section(work):
    out = ["Hold cells take setup slack from the paths that they sit on. The following table gives, for the "
           "twenty worst setup paths of each level and of the flat design at the slow corner in mode ``func``, "
           "how many pass through hold cells, and the delay of those cells on the worst such path.\n"]
    rows = []
    for scope in ("partition", "top", "flat"):
        paths = sorted(read_paths(work / scope / "func_slow" / "paths_max_func_slow.tsv"), key=lambda path: path["slack"])[:20]
        held = [path for path in paths if path["hold_cells"]]
        worst = min(held, key=lambda path: path["slack"]) if held else None
        rows.append([SCOPES[scope], len(paths), number(paths[0]["slack"]), len(held),
                     number(worst["slack"]) if worst else "-", number(worst["hold_delay"]) if worst else "-",
                     f"``{worst['end']}``" if worst else "-"])
    out.append(table(["Level", "Paths", "Worst slack", "With hold cells", "Their worst slack", "Hold cell delay",
                      "Endpoint"], rows, right={1, 2, 3, 4, 5}))
    return "\n".join(out)


# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
def find(path, pattern):
    match = re.search(pattern, Path(path).read_text(), re.M)
    if not match:
        raise FigureError(f"{path}: no match for {pattern}")
    return match.group(1)


def margin_section():
    rows = []
    for level in ("hist_chan", "hist_top"):
        config = f"flow/{level}/config.mk"
        rows.append([level, "flow repair after the tree and global route", "``HOLD_SLACK_MARGIN``",
                     find(config, r"^export HOLD_SLACK_MARGIN\s*=\s*(\S+)"),
                     find(config, r"^export SETUP_SLACK_MARGIN\s*=\s*(\S+)")])
    for level in ("hist_chan", "hist_top"):
        script = f"eco/{level}_eco.tcl"
        rows.append([level, "ECO on the routed database", "``hold_margin``",
                     find(script, r"^set hold_margin\s+(\S+)"), find(script, r"^set setup_margin\s+(\S+)")])
    extra = find("eco/hist_top_eco.tcl", r"set port_margin \[expr \{\$hold_margin \+ (\S+)\}\]")
    base = float(find("eco/hist_top_eco.tcl", r"^set hold_margin\s+(\S+)"))
    rows.append(["hist_top", "ECO, register inputs behind input ports", "``port_margin``",
                 f"{base + float(extra):.2f}", find("eco/hist_top_eco.tcl", r"^set setup_margin\s+(\S+)")])
    floor = find("eco/eco_timing.tcl", r"slack_max\] < (\S+)\}")
    out = ["The hold and setup margins of each repair step are given in the following table, read from the "
           "flow settings and the ECO scripts. Hold repair may not take a path below the setup margin.\n",
           table(["Level", "Step", "Setting", "Hold margin (ns)", "Setup margin (ns)"], rows, right={3, 4}),
           f"After repair, an endpoint still within the hold margin gets one delay cell at its own pin, but only "
           f"where its setup slack is at least {floor.rstrip('} ')} ns.\n"]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Hold closure figures as a reStructuredText include")
    add_design_arguments(parser)
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--chan-odb", type=Path, required=True)
    add_output_arguments(parser)
    args = parser.parse_args()
    work = args.work

    try:
        for path in (args.top_odb, args.chan_odb):
            if not path.is_file():
                raise FigureError(f"missing file {path}")
        masters = cell_areas()
        areas = level_areas({"hist_chan": args.chan_odb, "hist_top": args.top_odb})
        for scope in ("partition", "top", "flat"):
            args.work = work / scope
            run(args, scope, MODES, "fast", scope != "flat")
            run(args, scope, ["func"], "slow", False)
        classes, shares = class_section(work, areas, masters)
        paths, worst = paths_section(work)
        titles = headings(args.section, ["Hold cells by class", "Repair margins", "Worst hold paths",
                                         "Setup taken by hold cells"])
        sections = [classes, margin_section(), paths, setup_section(work)]
        text = [banner("hold_closure.inc", "hold-closure", args.layout_commit)]
        text += [part for pair in zip(titles, sections) for part in pair]
    except (FigureError, KeyError, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        print("hold_closure: FAIL")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    for level, share in shares.items():
        print(f"FIGURE hold_cell_area_{level}_pct {share:.3f}")
    for (scope, mode), slack in sorted(worst.items()):
        print(f"FIGURE hold_slack_{scope}_{mode}_fast_ns {slack:.4f}")
    print(f"hold_closure: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
