# ===========================================================================
# flat_timing.py : flat timing sessions by mode and corner
# ===========================================================================

import argparse
import itertools
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from tool_session import SessionError, run_tool

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
TOP = "hist_top"
BLOCK = "hist_chan"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SPEF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TIMEOUT_S = 900


class FlatError(Exception):
    pass


def add_design_arguments(parser):
    parser.add_argument("--scope", choices=("flat", "partition", "top"), default="flat",
                        help="both levels from the top's clock port, the partition alone, "
                             "or the top alone on the partition's abstract")
    parser.add_argument("--top-views", type=Path, default=Path("build/handoff/hist_top"),
                        help="hand-off views of the top: hist_top.v, hist_top_CORNER.spef, hist_top[_shift].sdc")
    parser.add_argument("--chan-views", type=Path, default=Path("build/handoff/hist_chan"),
                        help="hand-off views of the partition, named alike")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, instead of the top level's hand-off SDC")
    parser.add_argument("--work", type=Path, default=Path("build/reports/flat_timing"))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")


# ---------------------------------------------------------------------------
# Parasitics across the partition boundary
# ---------------------------------------------------------------------------
# OpenSTA keeps one parasitic network per net and does not join a top net
# to the port nets of a block read with -path, so the wire inside the block
# and its loads would be lost from every net that crosses the boundary. Each
# such top net is therefore rewritten with the port nets of its block pins
# merged in, and read after the blocks. Coupling capacitance of the merged
# nets is grounded, as the timer does by default.
class Spef:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text(errors="replace").splitlines()
        self.header = {}
        self.names = {}
        self.nets = []
        section = None
        for number, line in enumerate(self.lines):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*D_NET":
                section = [number, number]
                self.nets.append(section)
            elif section is not None:
                section[1] = number
            elif fields[0] in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT") and len(fields) > 1:
                self.header[fields[0]] = fields[1:]
            elif len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                self.names[fields[0]] = fields[1]
        if not self.nets:
            raise FlatError(f"{path} holds no net")
        self.divider = self.header["*DIVIDER"][0]
        self.delimiter = self.header["*DELIMITER"][0]

    def scale(self, unit, other):
        """Factor from this file's values of a unit to the other file's."""
        def value(spef):
            number, prefix = spef.header[unit]
            return float(number) * {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}[prefix.upper()]
        return value(self) / value(other)

    def name(self, token):
        return self.names.get(token, token)

    def section(self, net):
        first, last = net
        return self.lines[first:last + 1]


def split_node(node, delimiter):
    head, separator, tail = node.rpartition(delimiter)
    return (head, tail) if separator else (node, "")


def read_section(lines):
    net, total = lines[0].split()[1:3]
    part = None
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    for line in lines[1:]:
        fields = line.split()
        if not fields or fields[0] == "*END":
            continue
        if fields[0] in parts:
            part = fields[0]
        elif part:
            parts[part].append(fields)
    return net, float(total), parts


def block_ports(block):
    """Port name to the port net's section, for every net of the block with a port."""
    ports = {}
    for net in block.nets:
        lines = block.section(net)
        name, total, parts = read_section(lines)
        for conn in parts["*CONN"]:
            if conn[0] == "*P":
                ports[block.name(conn[1]).replace("\\", "")] = (name, total, parts)
    return ports


def merge_net(top, lines, block, ports, block_cell):
    """The section of a top net with the port nets of its block pins merged in, or None."""
    net, total, parts = read_section(lines)
    delimiter = top.delimiter
    is_block_pin = lambda conn: conn[0] == "*I" and "*D" in conn and conn[conn.index("*D") + 1] == block_cell
    pins = [conn[1] for conn in parts["*CONN"] if is_block_pin(conn)]
    if not pins:
        return None

    used = [int(tail) for fields in parts["*CAP"] + parts["*RES"] for node in fields[1:-1]
            for head, tail in [split_node(node, delimiter)] if head == net and tail.isdigit()]
    numbers = itertools.count(max(used, default=0) + 1)
    renamed = {pin: f"{net}{delimiter}{next(numbers)}" for pin in pins}
    members = {conn[1] for conn in parts["*CONN"]}
    conns = [" ".join(conn) for conn in parts["*CONN"] if not is_block_pin(conn)]
    capacitors = []
    resistors = []

    def collect(section_net, section_parts, members, rename, capacitance, resistance):
        own = lambda node: node in members or split_node(node, delimiter)[0] == section_net
        for fields in section_parts["*CAP"]:
            node = next((node for node in fields[1:-1] if own(node)), fields[1])
            capacitors.append((rename(node), float(fields[-1]) * capacitance))
        for fields in section_parts["*RES"]:
            resistors.append((rename(fields[1]), rename(fields[2]), float(fields[3]) * resistance))

    collect(net, parts, members, lambda node: renamed.get(node, node), 1.0, 1.0)

    capacitance = block.scale("*C_UNIT", top)
    resistance = block.scale("*R_UNIT", top)
    for pin in pins:
        instance, port = split_node(pin, delimiter)
        inside = ports.get(port.replace("\\", ""))
        if inside is None:
            continue
        inner_net, inner_total, inner_parts = inside
        inner_members = {conn[1] for conn in inner_parts["*CONN"]}
        inner_names = {}
        path = top.name(instance)

        def rename(node):
            if node not in inner_names:
                head, tail = split_node(node, delimiter)
                if head == inner_net:
                    inner_names[node] = f"{net}{delimiter}{next(numbers)}"
                else:
                    inner_names[node] = f"{path}{top.divider}{block.name(head)}{delimiter}{tail}"
            return inner_names[node]

        for conn in inner_parts["*CONN"]:
            if conn[0] == "*P":
                inner_names[conn[1]] = renamed[pin]
        for conn in inner_parts["*CONN"]:
            if conn[0] == "*I":
                conns.append(" ".join([conn[0], rename(conn[1])] + conn[2:]))
        collect(inner_net, inner_parts, inner_members, rename, capacitance, resistance)
        total += inner_total * capacitance

    merged = [f"*D_NET {net} {total:.6g}", "", "*CONN"] + conns + ["", "*CAP"]
    merged += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(capacitors, 1)]
    merged += ["", "*RES"]
    merged += [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1)]
    return merged + ["*END", ""]


def stitch(top_path, block_path, block_cell, stitched):
    top = Spef(top_path)
    block = Spef(block_path)
    if (top.divider, top.delimiter) != (block.divider, block.delimiter):
        raise FlatError(f"{top_path} and {block_path} differ in divider or delimiter")
    ports = block_ports(block)
    merged_count = 0
    with open(stitched, "w") as output:
        output.write("\n".join(top.lines[:top.nets[0][0]]) + "\n")
        for net in top.nets:
            lines = top.section(net)
            merged = merge_net(top, lines, block, ports, block_cell)
            if merged is None:
                output.write("\n".join(lines) + "\n")
            else:
                output.write("\n".join(merged) + "\n")
                merged_count += 1
    return merged_count


def level_views(module, folder, corner):
    return (module, folder / f"{module}.v", folder / f"{module}_{SPEF_CORNERS[corner]}.spef")


def session_levels(args, corner, work):
    """Module, netlist and parasitics of each level at one corner, the top first."""
    chan = level_views(BLOCK, args.chan_views, corner)
    if args.scope == "partition":
        levels = [chan]
    elif args.scope == "top":
        levels = [level_views(TOP, args.top_views, corner)]
    else:
        levels = [level_views(TOP, args.top_views, corner), chan]
    for module, netlist, spef in levels:
        for path in (netlist, spef):
            if not path.is_file():
                raise FlatError(f"missing file {path}")
    if args.scope == "flat":
        stitched = work / f"{TOP}_{SPEF_CORNERS[corner]}_stitched.spef"
        count = stitch(levels[0][2], chan[2], BLOCK, stitched)
        if count == 0:
            raise FlatError(f"no net of {levels[0][2]} reaches a {BLOCK} pin")
        print(f"{corner}: {count} top nets joined to the {BLOCK} port nets in {stitched}")
        levels[0] = (TOP, levels[0][1], stitched)
    return [str(item) for level in levels for item in level]


def session_plan(args, modes, corners):
    top = BLOCK if args.scope == "partition" else TOP
    views = args.chan_views if args.scope == "partition" else args.top_views
    constraints = {mode: str(views / f"{top}{'' if mode == 'func' else '_' + mode}.sdc") for mode in modes}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        constraints[mode] = path
    plan = []
    for corner in corners:
        try:
            levels = session_levels(args, corner, args.work)
        except (FlatError, OSError, KeyError, ValueError) as error:
            levels = str(error)
        libraries = [str(args.chan_views / f"{BLOCK}_{corner}.lib")] if args.scope == "top" else []
        plan.extend((mode, corner, levels, constraints[mode], libraries) for mode in modes)
    return top, plan


def run_session(work, mode, corner, levels, sdc, libraries, sinks=False, hold_cells=False, clock_driver=None):
    """One sta session; returns its figures, or the reason why it failed."""
    if isinstance(levels, str):
        return None, levels
    folder = work / f"{mode}_{corner}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_LEVELS=" ".join(levels),
                       FLAT_SDC=sdc, FLAT_REPORTS=str(folder))
    if libraries:
        environment["FLAT_BLOCK_LIBS"] = " ".join(libraries)
    if sinks:
        environment["FLAT_SINKS"] = str(folder / "sinks.tsv")
    if hold_cells:
        environment["FLAT_HOLD_CELLS"] = str(folder / "hold_cells.tsv")
    if clock_driver:
        environment["FLAT_CLOCK_DRIVER"] = clock_driver
    log = folder / "sta.log"
    try:
        text, returncode = run_tool("sta", SCRIPT, environment, log, TIMEOUT_S)
    except SessionError as error:
        return None, str(error)
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    failed = re.findall(r"^FAIL: (.*)$", text, re.M) + re.findall(r"^Error\b.*$", text, re.M)
    if failed:
        return figures, f"{failed[0]} (see {log})"
    if returncode != 0 or not re.search(r"^flat_timing: .* done$", text, re.M):
        return figures, f"sta ended with code {returncode} before the end, see {log}"
    return figures, None


def run_sessions(args, modes, corners, sinks=False, hold_cells=False):
    args.work.mkdir(parents=True, exist_ok=True)
    top, plan = session_plan(args, modes, corners)
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
        futures = [pool.submit(run_session, args.work, *entry, sinks, hold_cells,
                               getattr(args, "clock_driver", None)) for entry in plan]
        results = [future.result() for future in futures]
    return top, [(mode, corner) for mode, corner, *_ in plan], results


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold timing with extracted parasitics")
    add_design_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    args = parser.parse_args()

    top, sessions, results = run_sessions(args, args.modes, args.corners)

    failures = []
    setup = []
    hold = []
    print(f"Flat timing of {top} ({args.scope}), ns")
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for (mode, corner), (figures, error) in zip(sessions, results):
        if error:
            failures.append(f"{mode} {corner}: {error}")
            print(f"{mode:<6} {corner:<6} {'-':>10} {'-':>10} {'-':>10} {'-':>10}")
            continue
        values = [figures[f"{kind}_{mode}_{corner}_ns"]
                  for kind in ("setup_slack", "setup_tns", "hold_slack", "hold_tns")]
        print(f"{mode:<6} {corner:<6} {values[0]:10.3f} {values[1]:10.3f} {values[2]:10.3f} {values[3]:10.3f}")
        setup.append(values[0])
        hold.append(values[2])
        for kind, value in (("setup", values[0]), ("hold", values[2])):
            if value < 0.0:
                failures.append(f"{mode} {corner}: {kind} slack {value:.3f} ns")

    for (mode, corner), (figures, error) in zip(sessions, results):
        for name, value in sorted((figures or {}).items()):
            print(f"FIGURE {args.scope}_{name} {value:g}")
    if setup:
        print(f"FIGURE {args.scope}_setup_slack_ns {min(setup):.4f}")
    if hold:
        print(f"FIGURE {args.scope}_hold_slack_ns {min(hold):.4f}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("flat_timing: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
