# ===========================================================================
# handoff_sta.py : hand-off timing against the sign-off figures
# ===========================================================================

import argparse
import json
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from tool_session import SessionError, run_tool

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
MODES = ("func", "shift")
TIMEOUT_S = 1800

# Sign-off corner, the hand-off Liberty suffix and the SRAM view
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C"),
    "typ_1p20V_25C":   ("typ", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m55C"),
}
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
PARTITION = "hist_chan"


class CompareError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sign-off figures and constraints
# ---------------------------------------------------------------------------
def signoff_figures(run):
    """{(kind, mode, corner): ns} from the run's report, and the figures it holds without a mode."""
    report = run / "report.json"
    if not report.is_file():
        raise CompareError(f"missing file {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(rf"(setup|hold)_slack_(\w+?)_({'|'.join(CORNERS)})_ns", name)
        if match:
            found[match.groups()] = float(value)
    worst = {kind: figures[f"{kind}_slack_ns"] for kind in ("setup", "hold") if f"{kind}_slack_ns" in figures}
    return found, worst


# Each port budget as write_sdc gives it, keyed by all but its value and
# reference pin, which differ where the hand-off names another pin
DELAY = re.compile(r"^set_(input|output)_delay (\S+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")


def read_constraints(path):
    """{budget key: (value, reference pin)} and the set of other constraint lines."""
    if not path.is_file():
        raise CompareError(f"missing file {path}")
    budgets = {}
    others = set()
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = DELAY.match(line)
        if not match:
            others.add(line.strip())
            continue
        way, value, rest = match.groups()
        reference = REFERENCE.search(rest)
        key = (way, REFERENCE.sub("", rest))
        budgets[key] = (float(value), reference.group(1) if reference else None)
    return budgets, others


def from_mean(key, value, reference, arrivals):
    """A budget's external time from the clock edge, through its reference pin's arrival."""
    way, rest = key
    arrival = 0.0
    if reference:
        arrival = arrivals[reference][0 if " -min" in rest else 1]
    return value + arrival if way == "input" else value - arrival


def compare_constraints(own_path, signoff_path, arrivals, tolerance):
    """Reasons why the hand-off constraints differ from those that sign-off read."""
    own, own_others = read_constraints(own_path)
    theirs, their_others = read_constraints(signoff_path)
    if not theirs:
        return [f"{signoff_path} holds no port budget"], 0, 0.0
    found = []
    missing = sorted(theirs.keys() - own.keys())
    extra = sorted(own.keys() - theirs.keys())
    if missing:
        found.append(f"{len(missing)} budgets missing from the hand-off SDC, first set_{missing[0][0]}_delay {missing[0][1]}")
    if extra:
        found.append(f"{len(extra)} budgets not in sign-off's constraints, first set_{extra[0][0]}_delay {extra[0][1]}")
    apart = sorted((abs(from_mean(key, *own[key], arrivals) - from_mean(key, *theirs[key], arrivals)), key)
                   for key in own.keys() & theirs.keys())
    over = [item for item in apart if item[0] > tolerance]
    if over:
        worst, key = over[-1]
        found.append(f"{len(over)} budgets differ from sign-off's by more than {tolerance * 1000:g} ps, "
                     f"set_{key[0]}_delay {key[1]} by {worst * 1000:.1f} ps")
    for line in sorted(their_others - own_others)[:3]:
        found.append(f"constraint missing from the hand-off SDC: {line}")
    for line in sorted(own_others - their_others)[:3]:
        found.append(f"constraint not in sign-off's: {line}")
    return found, len(theirs), max((value for value, _ in apart), default=0.0)


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def libraries(args, corner):
    suffix, sram_corner = CORNERS[corner]
    found = [Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{corner}.lib"]
    found += [Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{sram}_{sram_corner}.lib"
              for sram in SRAMS]
    if args.level != PARTITION:
        found.append(args.chan_views / f"{PARTITION}_{suffix}.lib")
    return found


def run_session(args, mode, corner, sdc):
    """Setup and hold slack of one mode and corner, or the reason why there are none."""
    folder = args.work / f"{mode}_{corner}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ, HANDOFF_LEVEL=args.level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
                       HANDOFF_LIBS=" ".join(str(lib) for lib in libraries(args, corner)),
                       HANDOFF_NETLIST=str(args.views / f"{args.level}.v"),
                       HANDOFF_SPEF=str(args.views / f"{args.level}_{corner}.spef"),
                       HANDOFF_SDC=str(sdc), HANDOFF_REPORTS=str(folder),
                       HANDOFF_SIGNOFF_SDC=str(args.signoff / "timing" / mode / corner / "effective.sdc"))
    log = folder / "sta.log"
    try:
        text, returncode = run_tool("sta", SCRIPT, environment, log, TIMEOUT_S)
    except SessionError as error:
        return None, str(error)
    failed = re.findall(r"^FAIL: (.*)$", text, re.M) + re.findall(r"^Error\b.*$", text, re.M)
    if failed:
        return None, f"{failed[0]} (see {log})"
    reading = re.search(r"^handoff_sta: constraints of \S+ begin$(.*?)^handoff_sta: constraints of \S+ end$",
                        text, re.M | re.S)
    if not reading:
        return None, f"the constraints were not read, see {log}"
    warnings = re.findall(r"^Warning\b.*$", reading.group(1), re.M)
    if warnings:
        return None, f"{len(warnings)} warnings reading {sdc}, first: {warnings[0]}"
    if returncode != 0 or not re.search(rf"^handoff_sta: {args.level} {mode} {corner} done$", text, re.M):
        return None, f"sta ended with code {returncode} before the end, see {log}"
    figures = {kind: float(value) for kind, value in re.findall(rf"^FIGURE (setup|hold) {mode} {corner} (\S+)$", text, re.M)}
    if set(figures) != {"setup", "hold"}:
        return None, f"no setup or hold figure in {log}"
    figures["arrivals"] = {pin: (float(early), float(late))
                           for pin, early, late in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+)$", text, re.M)}
    return figures, None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Times a level from its hand-off views alone and compares "
                                                 "the slack with its sign-off run")
    parser.add_argument("--level", required=True, help="hist_chan or hist_top")
    parser.add_argument("--views", type=Path, required=True, help="the level's hand-off folder")
    parser.add_argument("--chan-views", type=Path, help="the partition's hand-off folder, for a top")
    parser.add_argument("--signoff", type=Path, required=True, help="the level's sign-off run")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, instead of the hand-off SDC")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    args = parser.parse_args()
    if args.level != PARTITION and not args.chan_views:
        parser.error("a top needs --chan-views")

    failures = []
    notes = []
    subset = (args.modes, args.corners) != (list(MODES), list(CORNERS))
    if subset:
        notes.append(f"only {' '.join(args.modes)} at {' '.join(args.corners)} were timed")
    try:
        expected, worst = signoff_figures(args.signoff)
        if not expected and not worst:
            failures.append(f"{args.signoff / 'report.json'} holds no setup or hold figure")
        elif not expected and subset:
            failures.append("the sign-off report holds only its worst figures, which need every mode and corner")
        elif not expected:
            notes.append("the sign-off report holds only its worst setup and hold figures, which are compared")
    except (CompareError, ValueError) as error:
        expected, worst = {}, {}
        failures.append(f"no sign-off figures: {error}")

    constraints = {mode: args.views / f"{args.level}{'' if mode == 'func' else '_' + mode}.sdc" for mode in MODES}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        constraints[mode] = Path(path)
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    args.work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = [pool.submit(run_session, args, mode, corner, constraints[mode]) for mode, corner in sessions]
        results = dict(zip(sessions, (future.result() for future in futures)))

    # Slack
    tolerance = args.tolerance_ps / 1000
    measured = {}
    print(f"Hand-off timing of {args.level} against sign-off, ns")
    print(f"{'mode':<6} {'corner':<16} {'check':<6} {'sign-off':>9} {'hand-off':>9} {'diff':>8}")
    for (mode, corner), (figures, error) in results.items():
        if error:
            failures.append(f"{mode} {corner}: {error}")
            figures = {}
        for kind in ("setup", "hold"):
            own = figures.get(kind)
            if own is not None:
                measured.setdefault(kind, []).append(own)
            reference = expected.get((kind, mode, corner))
            shown = [f"{value:9.4f}" if value is not None else f"{'-':>9}" for value in (reference, own)]
            difference = own - reference if own is not None and reference is not None else None
            print(f"{mode:<6} {corner:<16} {kind:<6} {shown[0]} {shown[1]} "
                  + (f"{difference * 1000:+6.1f}ps" if difference is not None else f"{'-':>8}"))
            if expected and reference is None:
                failures.append(f"{kind} {mode} {corner}: the sign-off report has no figure")
            elif difference is not None and abs(difference) > tolerance:
                failures.append(f"{kind} {mode} {corner}: {own:.4f} ns against sign-off's {reference:.4f} ns, "
                                f"{difference * 1000:+.1f} ps, over {args.tolerance_ps:g} ps")
    if not expected and not subset:
        for kind, value in worst.items():
            own = min(measured.get(kind, []), default=None)
            if own is None or abs(own - value) > tolerance:
                failures.append(f"worst {kind}: {own} ns against sign-off's {value:.4f} ns")

    # Constraints, the port budgets counted from the mean arrival
    for (mode, corner), (figures, error) in results.items():
        if error:
            continue
        try:
            differences, count, largest = compare_constraints(args.work / f"{mode}_{corner}" / "effective.sdc",
                                                              args.signoff / "timing" / mode / corner / "effective.sdc",
                                                              figures["arrivals"], tolerance)
        except (CompareError, KeyError) as error:
            failures.append(f"{mode} {corner}: cannot compare the constraints: {error}")
            continue
        failures += [f"{mode} {corner}: {difference}" for difference in differences]
        if not differences:
            print(f"{mode:<6} {corner:<16} constraints as in sign-off, {count} port budgets within "
                  f"{largest * 1000:.1f} ps of sign-off's")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("handoff_sta: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
