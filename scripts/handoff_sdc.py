# ===========================================================================
# handoff_sdc.py : plain hand-off SDC of each mode
# ===========================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from tool_session import SessionError, run_tool

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 1800
EXACT_NS = 0.0005

# Kit corners as sign-off names them, with their role and the SRAM view
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C"),
    "typ_1p20V_25C":   ("typical", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m55C"),
}
RULE = "# " + "=" * 75
TITLES = {"hist_chan": "partition", "hist_top": "top level"}
MODE_TITLES = {"func": "functional mode", "shift": "scan shift mode"}


class HandoffError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sign-off configuration
# ---------------------------------------------------------------------------
def expand(text, variables):
    for name, value in variables.items():
        text = text.replace(f"${name}", str(value))
    return os.path.expandvars(text)


def view_name(level, mode):
    """Hand-off SDC of a mode, named after the level whatever the source's name."""
    return f"{level}{'' if mode == 'func' else '_' + mode}.sdc"


def read_config(path):
    config = tomllib.loads(path.read_text())
    variables = config.get("vars", {})
    modes = []
    for entry in config.get("mode", []):
        if entry.get("vars"):
            raise HandoffError(f"mode {entry['name']} of {path} sets vars, which a plain SDC cannot carry")
        if len(entry["sdc"]) != 1:
            raise HandoffError(f"mode {entry['name']} of {path} needs exactly one SDC file")
        modes.append((entry["name"], ROOT / entry["sdc"][0], entry.get("corners") or list(CORNERS)))
    if not modes:
        raise HandoffError(f"{path} names no [[mode]]")
    return config, variables, modes


def corner_libraries(config, variables, corner):
    role, sram_corner = CORNERS[corner]
    cells = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / f"sg13g2_stdcell_{corner}.lib"
    libraries = [cells]
    for macro in config.get("macro", []):
        views = macro.get("lib")
        if views is None:
            libraries.append(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
                             / f"{macro['name']}_{sram_corner}.lib")
        else:
            view = views.get(corner) or views.get(role) or views.get("typical")
            libraries.append(ROOT / expand(view, variables))
    for library in libraries:
        if not library.is_file():
            raise HandoffError(f"missing file {library}")
    return libraries


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def run_session(args, config, variables, mode, sdc, corner):
    """Reference pins and register arrivals of one mode and corner."""
    folder = args.work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "references.tsv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_RUN=str(args.signoff.resolve()), HANDOFF_MODE=mode,
                       HANDOFF_CORNER=corner, HANDOFF_ROLE=CORNERS[corner][0],
                       HANDOFF_LIBS=" ".join(str(lib) for lib in corner_libraries(config, variables, corner)),
                       HANDOFF_SDC=str(sdc), HANDOFF_ROOT=str(ROOT),
                       HANDOFF_TABLE=str(table.resolve()))
    log = folder / "openroad.log"
    try:
        text, returncode = run_tool("openroad", SCRIPT, environment, log, TIMEOUT_S)
    except SessionError as error:
        raise HandoffError(f"{mode} {corner}: {error}")
    failed = re.findall(r"^(?:FAIL: |\[ERROR |Error).*$", text, re.M)
    if failed:
        raise HandoffError(f"{mode} {corner}: {failed[0]} (see {log})")
    if returncode != 0 or not re.search(rf"^handoff_sdc: {mode} {corner} done$", text, re.M):
        raise HandoffError(f"{mode} {corner}: openroad ended with code {returncode}, see {log}")

    references = {}
    sinks = {}
    for line in table.read_text().splitlines():
        kind, clock, pin, value = line.split("\t")
        if kind == "reference":
            references[clock] = (pin, float(value))
        else:
            sinks.setdefault(clock, {})[pin] = float(value)
    if not references:
        raise HandoffError(f"{mode} {corner}: the constraints ask for no reference, see {log}")
    return references, sinks


def choose(clock, results):
    """The reference pin of a clock for every corner, its offset from the mean and the figures for its comment."""
    corners = list(results)
    means = {corner: results[corner][0][clock][1] for corner in corners}
    arrivals = {corner: results[corner][1][clock] for corner in corners}
    common = sorted(set.intersection(*(set(pins) for pins in arrivals.values())))
    if not common:
        raise HandoffError(f"{clock} reaches no register at every corner")
    offsets = {pin: [arrivals[corner][pin] - means[corner] for corner in corners] for pin in common}

    # Where sign-off takes one register at every corner, the SDC names it as
    # it stands, even if it lies some way from the mean.
    chosen = {results[corner][0][clock][0] for corner in corners}
    if len(chosen) == 1 and next(iter(chosen)) in common:
        pin = next(iter(chosen))
        return {"pin": pin, "offset": 0.0, "error": max(abs(value) for value in offsets[pin]),
                "same": True, "means": means, "arrivals": {corner: arrivals[corner][pin] for corner in corners}}

    # One SDC serves every corner. Where no register arrives at the mean at
    # all of them, take the one that stays a fixed time from it and move the
    # budgets by that time.
    error, pin = min((max(abs(value) for value in offsets[one]), one) for one in common)
    offset = 0.0
    if error > EXACT_NS:
        _, _, pin = min((max(offsets[one]) - min(offsets[one]), abs(sum(offsets[one])), one) for one in common)
        offset = round((max(offsets[pin]) + min(offsets[pin])) / 2, 4)
        error = max(abs(value - offset) for value in offsets[pin])
    return {"pin": pin, "offset": offset, "error": error, "means": means,
            "arrivals": {corner: arrivals[corner][pin] for corner in corners}}


# ---------------------------------------------------------------------------
# SDC text
# ---------------------------------------------------------------------------
def balanced(text):
    depth = 0
    for character in re.sub(r"\\.", "", text):
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth == 0 and not text.endswith("\\")


def items(text):
    """The file as ('blank' | 'comment' | 'command', text) in order."""
    found = []
    pending = []
    for line in text.splitlines():
        if pending:
            pending.append(line)
            if balanced("\n".join(pending)):
                found.append(("command", "\n".join(pending)))
                pending = []
        elif not line.strip():
            found.append(("blank", line))
        elif line.lstrip().startswith("#"):
            found.append(("comment", line))
        else:
            pending = [line]
            if balanced(line):
                found.append(("command", line))
                pending = []
    if pending:
        raise HandoffError("unbalanced braces at the end of the file")
    return found


def words(command):
    """Top-level Tcl words of a command, braces kept."""
    found = []
    word = ""
    depth = 0
    for character in command.strip():
        if character.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
            continue
        word += character
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    if word:
        found.append(word)
    return found


def body_lines(block):
    lines = block[1:-1].strip("\n").splitlines()
    indent = min((len(line) - len(line.lstrip()) for line in lines if line.strip()), default=0)
    return [line[indent:] for line in lines]


def drop_comments(found, pattern):
    """Removes the comment lines that match, among those just above."""
    at = len(found)
    while at > 0 and found[at - 1][0] == "comment" and not found[at - 1][1].startswith("# ---"):
        at -= 1
    found[at:] = [item for item in found[at:] if not re.search(pattern, item[1])]


def replace_comments(found, lines):
    at = len(found)
    while at > 0 and found[at - 1][0] == "comment" and not found[at - 1][1].startswith("# ---"):
        at -= 1
    found[at:] = [("comment", line) for line in lines]


CASE_REASON = [
    "# Hold scan_en and test_mode at 0 by case analysis, as sign-off times",
    "# this mode. The application ties test_mode low and keeps scan_en low",
    "# outside scan shift.",
]


def reference_comment(names, choices, corners):
    """The comment above the reference pins, for {variable: clock}."""
    lines = [
        "# Port budgets count from the mean clock arrival at the registers of",
        "# their clock in the final layout. The arrival is taken at one register",
        "# clock pin, named below, and not given as a latency, because the",
        "# latency of the tree differs by corner while the pin carries it at",
        "# every corner.",
    ]
    width = max(len(corner) for corner in corners) + 2
    for name, clock in names.items():
        choice = choices[clock]
        lines.append("#")
        lines.append(f"# {'Arrival of ' + clock + ', ns':<30}" + "".join(f"{corner:>{width}}" for corner in corners))
        lines.append(f"#   {'mean of its registers':<28}" + "".join(f"{choice['means'][c]:>{width}.4f}" for c in corners))
        lines.append(f"#   {'reference pin':<28}" + "".join(f"{choice['arrivals'][c]:>{width}.4f}" for c in corners))
        lines.append("#")
        if choice.get("same"):
            lines += [
                "# Sign-off takes this register, the one nearest the mean, at every",
                f"# corner. It arrives within {choice['error'] * 1000:.1f} ps of the mean, and the budgets",
                "# count from it as they stand.",
            ]
            continue
        if choice["offset"] == 0:
            lines.append(f"# The pin arrives within {choice['error'] * 1000:.1f} ps of the mean at every corner.")
            continue
        side = "after" if choice["offset"] > 0 else "before"
        lines += [
            "# Sign-off takes the register nearest the mean at each corner, and no",
            f"# register of {clock} lies within {EXACT_NS * 1000:g} ps of the mean at every corner. This pin",
            f"# arrives {abs(choice['offset']):.4f} ns {side} the mean at each corner, within "
            f"{choice['error'] * 1000:.1f} ps, so",
            f"# {name}_offset is taken from each input delay and added to each output",
            "# delay, to keep the budgets counting from the mean.",
        ]
    return lines


def rewrite(source, level, mode, choices, corners):
    found = []
    names = dict(re.findall(r"^set (\w+) +\[at_mean_arrival (\w+)\]", source.read_text(), re.M))
    references = {}
    for kind, text in items(source.read_text()):
        if kind != "command":
            found.append((kind, text))
            continue
        parts = words(text)

        # Sign-off branches on its own mode variable
        if parts[0] == "if" and "::env(SIGNOFF_MODE)" in parts[1]:
            if not re.fullmatch(r"\{\[info exists ::env\(SIGNOFF_MODE\)\]\}", parts[1]) \
                    or len(parts) not in (3, 5) or len(parts) == 5 and parts[3] != "else":
                raise HandoffError(f"{source}: cannot resolve {text}")
            taken = body_lines(parts[2])
            if any(not line.startswith("set_case_analysis 0 [get_ports {scan_en test_mode}]") for line in taken):
                raise HandoffError(f"{source}: the sign-off branch holds more than the test controls: {taken}")
            replace_comments(found, CASE_REASON)
            found.extend(("command", line) for line in taken)
            continue

        # Sign-off SDC procedures
        if parts[0] == "if" and "at_mean_arrival" in parts[1]:
            if "source" not in parts[2] or len(parts) != 3:
                raise HandoffError(f"{source}: cannot resolve {text}")
            drop_comments(found, r"SDC procedures|SIGNOFF_SDC_PROCS")
            continue
        match = re.fullmatch(r"set (\w+) +\[at_mean_arrival (\w+)\]", text.strip())
        if match:
            name, clock = match.groups()
            if clock not in choices:
                raise HandoffError(f"{source}: no reference was resolved for {clock}")
            if not references:
                if found and found[-1][0] == "comment":
                    found.append(("blank", ""))
                found.extend(("comment", line) for line in reference_comment(names, choices, corners))
            references[name] = clock
            found.append(("reference", (f"{name}_pin", f"[get_pins {{{choices[clock]['pin']}}}]")))
            if choices[clock]["offset"]:
                found.append(("reference", (f"{name}_offset", f"{choices[clock]['offset']:.4f}")))
            continue

        # Budgets against a reference
        used = re.findall(r"\{\*\}\$(\w+)", text)
        if not used:
            found.append(("command", text))
            continue
        if len(used) > 1 or used[0] not in references or parts[0] not in ("set_input_delay", "set_output_delay"):
            raise HandoffError(f"{source}: cannot resolve {text}")
        name = used[0]
        clock = references[name]
        text = text.replace(f"{{*}}${name}", f"-clock {clock} -reference_pin ${name}_pin")
        if choices[clock]["offset"]:
            head, tail = text.split(f"${name}_pin", 1)
            sign = "-" if parts[0] == "set_input_delay" else "+"
            tail, count = re.subn(r"(?<=\s)(\d+(?:\.\d+)?)(?=\s)", rf"[expr {{\1 {sign} ${name}_offset}}]", tail, 1)
            if count != 1:
                raise HandoffError(f"{source}: no delay value in {text}")
            text = f"{head}${name}_pin{tail}"
        found.append(("command", text))

    # Propagated clocks and the timer's analysis, which sign-off sets after
    # the constraints
    commands = [at for at, (kind, text) in enumerate(found) if kind == "command"]
    clocking = [at for at in commands if words(found[at][1])[0] in
                ("create_clock", "create_generated_clock", "set_clock_uncertainty")]
    derates = [at for at in commands if words(found[at][1])[0] == "set_timing_derate"]
    if not clocking or not derates:
        raise HandoffError(f"{source}: no clock or no derate to place the analysis settings after")
    found.insert(derates[-1] + 1, ("command", "set_operating_conditions -analysis_type on_chip_variation"))
    found[clocking[-1] + 1:clocking[-1] + 1] = [("blank", ""), ("comment", "# Propagated through the routed tree"),
                                                ("command", "set_propagated_clock [all_clocks]")]

    width = max((len(item[1][0]) for item in found if item[0] == "reference"), default=0)
    found = [("command", f"set {item[1][0]:<{width}} {item[1][1]}") if item[0] == "reference" else item
             for item in found]

    # Banner
    if not (found[0][1] == RULE and found[2][1] == RULE):
        raise HandoffError(f"{source}: no banner")
    title = f"{TITLES.get(level, level)}, {MODE_TITLES.get(mode, mode + ' mode')}"
    found[:3] = [("comment", RULE),
                 ("comment", f"# {view_name(level, mode)} : {title}, from scripts/handoff_sdc.py"),
                 ("comment", RULE),
                 ("blank", ""),
                 ("comment", f"# Written by make handoff from constraints/{source.name} and the final"),
                 ("comment", "# layout. Changes are made there, and this file is written again.")]

    text = "\n".join(line for _, line in found).rstrip("\n") + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)
    plain = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    leftover = re.search(r"\{\*\}|::env|^\s*(source|if|proc)\b|\[info\b|at_mean_arrival|SIGNOFF", plain, re.M)
    if leftover:
        raise HandoffError(f"{source}: '{leftover.group()}' is left in the plain SDC")
    used = set(re.findall(r"\$(\w+)", re.sub(r"\{[^{}]*\}", "", plain)))
    defined = set(re.findall(r"^set (\w+) ", plain, re.M))
    if used - defined:
        raise HandoffError(f"{source}: variables used and never set: {', '.join(sorted(used - defined))}")
    return text


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Plain SDC of each mode, with its port budget references resolved")
    parser.add_argument("--config", type=Path, required=True, help="the level's sign-off configuration")
    parser.add_argument("--signoff", type=Path, required=True,
                        help="the level's sign-off run, with layout/final.odb and parasitics/CORNER.spef")
    parser.add_argument("--out", type=Path, required=True, help="folder of the level's hand-off views")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    args = parser.parse_args()

    try:
        if not Path(os.environ.get("SIGNOFF_SDC_PROCS", "")).is_file():
            raise HandoffError("SIGNOFF_SDC_PROCS names no file; the references are resolved with sign-off's procedures")
        config, variables, modes = read_config(args.config)
        level = json.loads((ROOT / config["design"]).read_text())["top"]
        plan = [(mode, sdc, corner) for mode, sdc, corners in modes for corner in corners]
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = {(mode, corner): pool.submit(run_session, args, config, variables, mode, sdc, corner)
                       for mode, sdc, corner in plan}
            results = {key: future.result() for key, future in futures.items()}

        args.out.mkdir(parents=True, exist_ok=True)
        for mode, sdc, corners in modes:
            by_corner = {corner: results[(mode, corner)] for corner in corners}
            clocks = set.union(*(set(references) for references, _ in by_corner.values()))
            choices = {clock: choose(clock, by_corner) for clock in sorted(clocks)}
            text = rewrite(sdc, level, mode, choices, corners)
            target = args.out / view_name(level, mode)
            target.write_text(text)
            for clock, choice in choices.items():
                how = "sign-off's pin at every corner, " if choice.get("same") else ""
                print(f"{target}: {clock} from {choice['pin']}, {how}offset {choice['offset']:.4f} ns, "
                      f"within {choice['error'] * 1000:.1f} ps of the mean at every corner")
    except (HandoffError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        print("handoff_sdc: FAIL")
        return 1
    print("handoff_sdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
