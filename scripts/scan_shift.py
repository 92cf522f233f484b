#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ===========================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
CELL_MODELS = [ROOT / "tests/sg13g2_slgcp_1.v"]

PATTERN_HEAD = "00110101"
PATTERN_MARGIN = 64
DEFAULT_HOLDS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "rst_axi_n": 1}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout)
    return result


# ---------------------------------------------------------------------------
# Liberty cells
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    def single_path(self):
        # A buffer or an inverter: one input, one output that is it or its negation
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential:
            return None
        source = self.inputs[0]
        output, function = next(iter(self.outputs.items()))
        text = function.replace(" ", "")
        while text.startswith("(") and text.endswith(")"):
            text = text[1:-1]
        if text == source:
            return source, output, 0
        if text in (f"!{source}", f"!({source})", f"{source}'"):
            return source, output, 1
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    direction = function = None
    for line in path.read_text().splitlines():
        text = line.split("/*")[0]
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
        elif cell and depth == cell_depth + 1:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                pin_depth = depth
                direction = function = None
            elif re.match(r"\s*(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
        elif pin and depth == pin_depth + 1:
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", text)
            if match:
                direction = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
            if match:
                function = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin and depth <= pin_depth:
            if direction == "input":
                cell.inputs.append(pin)
            elif direction == "output":
                cell.outputs[pin] = function or ""
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    return cells


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([A-Za-z_][\w$]*)|(\S)")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for escaped, number, name, other in TOKEN.findall(text):
        if escaped:
            tokens.append(escaped if SIMPLE.match(escaped) else "\\" + escaped)
        else:
            tokens.append(number or name or other)
    return tokens


def net_name(tokens):
    # One bit: a name, a bit of a bus or a constant
    if len(tokens) == 1:
        if "'" in tokens[0]:
            return "const"
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def read_verilog(path):
    modules = {}
    tokens = tokenize(path.read_text())
    position = 0
    module = None

    def statement():
        nonlocal position
        start = position
        level = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "({[":
                level += 1
            elif token in ")}]":
                level -= 1
            elif token == ";" and level == 0:
                return tokens[start:position - 1]
        raise CheckError(f"{path}: statement without ';' at the end")

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            position += 1
            module = None
            continue
        if token.startswith("`"):
            position += 1
            continue
        words = statement()
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            module = Module(words[1])
            modules[module.name] = module
            if "(" in words:
                module.ports = [word for word in words[words.index("(") + 1:-1] if word != ","]
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            rest = [word for word in words[1:] if word not in ("wire", "reg", "logic", "signed")]
            bits = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                bits = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in [word for word in rest if word != ","]:
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if bits:
                    module.ranges[name] = bits
        elif keyword == "assign":
            equal = words.index("=")
            module.aliases.append((net_name(words[1:equal]), net_name(words[equal + 1:])))
        elif len(words) > 2:
            index = 1
            if words[index] == "#":
                level = 0
                for index in range(2, len(words)):
                    level += words[index] == "("
                    level -= words[index] == ")"
                    if level == 0:
                        break
                index += 1
            name = words[index]
            pins = {}
            body = words[index + 2:-1]
            cursor = 0
            while cursor < len(body):
                if body[cursor] == "." and cursor + 2 < len(body):
                    pin = body[cursor + 1]
                    level = 0
                    end = cursor + 2
                    while end < len(body):
                        level += body[end] == "("
                        level -= body[end] == ")"
                        end += 1
                        if level == 0:
                            break
                    pins[pin] = body[cursor + 3:end - 1]
                    cursor = end
                else:
                    cursor += 1
            module.instances.append((keyword, name, pins))
    return modules


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expr_bits(tokens, module):
    # The bits of a connection, most significant first
    items = [[]]
    if tokens[:1] == ["{"] and tokens[-1:] == ["}"]:
        for token in tokens[1:-1]:
            if token == ",":
                items.append([])
            else:
                items[-1].append(token)
    else:
        items = [tokens]
    bits = []
    for item in items:
        if len(item) == 1 and "'" in item[0]:
            bits += ["const"] * int(item[0].split("'")[0] or 1)
        elif len(item) == 1:
            bits += port_bits(module, item[0])
        elif len(item) == 4 and item[1] == "[":
            bits.append(f"{item[0]}[{item[2]}]")
        elif len(item) == 6 and item[1] == "[" and item[3] == ":":
            high, low = int(item[2]), int(item[4])
            step = -1 if high >= low else 1
            bits += [f"{item[0]}[{bit}]" for bit in range(high, low + step, step)]
        else:
            return None
    return bits


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, module, cells, modules, scan_data_pin="SCD", scan_output_pin="Q"):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.children = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            if left and right and right != "const":
                parent[find(left)] = find(right)
        self.find = find

        self.sinks = {}
        self.flop_output = {}
        self.block_output = {}
        self.scan_flops = []
        self.spare_flops = []
        for cell_name, name, pins in module.instances:
            cell = cells.get(cell_name)
            if cell is None and cell_name in modules:
                self.connect_block(cell_name, name, pins)
                continue
            if cell is None:
                continue
            path = cell.single_path()
            if path:
                source, output, invert = path
                net = net_name(pins.get(source, []))
                out = net_name(pins.get(output, []))
                if net and out:
                    self.sinks.setdefault(find(net), []).append(("path", find(out), invert))
            elif scan_data_pin in cell.inputs and cell.sequential and re.fullmatch(r"spare_\d+_flop", name):
                # Spare flops stand outside the chains, with every input tied
                tie = net_name(pins.get(scan_data_pin, [])) or ""
                if tie != "const" and not re.fullmatch(r"spare_\d+_tie_\w+_net", tie):
                    raise SystemExit(f"spare flop {name} has its scan input on {tie or 'no net'}")
                self.spare_flops.append(name)
            elif scan_data_pin in cell.inputs and cell.sequential:
                self.scan_flops.append(name)
                net = net_name(pins.get(scan_data_pin, []))
                if net and net != "const":
                    self.sinks.setdefault(find(net), []).append(("flop", name, 0))
                out = net_name(pins.get(scan_output_pin, []))
                self.flop_output[name] = find(out) if out else None
        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.output_ports[find(bit)] = bit

    def connect_block(self, cell_name, name, pins):
        # Blocks with a netlist of their own are traced through
        child = self.modules[cell_name]
        for pin, tokens in pins.items():
            outer = expr_bits(tokens, self.module) if tokens else None
            inner = port_bits(child, pin)
            if not outer or len(outer) != len(inner):
                continue
            for outer_bit, inner_bit in zip(outer, inner):
                if outer_bit == "const":
                    continue
                if child.directions.get(pin) == "input":
                    self.sinks.setdefault(self.find(outer_bit), []).append(("block", (name, cell_name, inner_bit), 0))
                elif child.directions.get(pin) == "output":
                    self.block_output[(name, inner_bit)] = self.find(outer_bit)

    def child(self, cell_name):
        if cell_name not in self.children:
            self.children[cell_name] = Netlist(self.modules[cell_name], self.cells, self.modules)
        return self.children[cell_name]

    def reach(self, net):
        # Scan data pins and scan outputs behind buffers and inverters
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports:
                found.append(("port", self.output_ports[net], invert))
            for kind, target, flip in self.sinks.get(net, []):
                if kind == "path":
                    stack.append((target, invert ^ flip))
                else:
                    found.append((kind, target, invert))
        return found

    def trace(self, scan_in, scan_out, scan_in_base, scan_out_base):
        # scan_out None: any scan output ends the chain, as inside a block
        flops = []
        members = set()
        net = self.find(scan_in)
        invert = 0
        while True:
            origin = flops[-1] if flops else scan_in
            if net is None:
                return flops, invert, f"{origin} drives nothing", None
            targets = []
            for target in self.reach(net):
                kind, item, _ = target
                if kind == "flop" or (kind == "port" and item.split("[")[0] == scan_out_base) \
                        or (kind == "block" and item[2].split("[")[0] == scan_in_base):
                    targets.append(target)
            if not targets:
                end = scan_out or f"a {scan_out_base} port"
                return flops, invert, f"broken after {len(flops)} flops: {origin} reaches no scan data pin and not {end}", None
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets[:4])
                return flops, invert, f"{origin} forks to {names}", None
            kind, target, flip = targets[0]
            invert ^= flip
            if kind == "port":
                if scan_out and target != scan_out:
                    return flops, invert, f"ends at {target}, not {scan_out}", None
                return flops, invert, None, target
            if kind == "block":
                name, cell_name, port = target
                inner, inner_invert, problem, end = self.child(cell_name).trace(port, None, scan_in_base, scan_out_base)
                flops += [f"{name}/{flop}" for flop in inner]
                invert ^= inner_invert
                if problem:
                    return flops, invert, f"in {name}: {problem}", None
                members.update(flops)
                net = self.block_output.get((name, end))
                continue
            if target in members:
                return flops, invert, f"loops back to {target}", None
            flops.append(target)
            members.add(target)
            net = self.flop_output[target]


# ---------------------------------------------------------------------------
# Simulation sources
# ---------------------------------------------------------------------------

def stub_modules(path, names):
    # Empty models, outputs low, from non-ANSI port declarations
    text = re.sub(r"//[^\n]*", "", path.read_text())
    stubs = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        if name not in names:
            continue
        declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([^;]+);", body, re.M)
        if not declarations:
            raise CheckError(f"no port declarations for {name} in {path}")
        lines = [f"module {name} ({', '.join(port.strip() for port in header.split(','))});"]
        for direction, bits, ports in declarations:
            for port in ports.split(","):
                lines.append(f"  {direction} {bits or ''} {port.strip()};")
                if direction == "output":
                    lines.append(f"  assign {port.strip()} = '0;")
        lines.append("endmodule")
        stubs[name] = "\n".join(lines) + "\n"
    return stubs


def cell_models(work, used, defined):
    # Liberty functions through Yosys, less what other models already define
    library = work / "liberty_cells.v"
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; write_verilog -noattr {library}"],
                 work / "liberty_cells.log", 300)
    if result.returncode != 0 or not library.is_file():
        raise CheckError(f"yosys could not read {LIBERTY}, see {work / 'liberty_cells.log'}")
    text = library.read_text()
    kept = []
    found = set()
    for match in re.finditer(r"^module\s+([\w$]+)\s*\(.*?^endmodule\n", text, re.S | re.M):
        name = match.group(1)
        if name in used and name not in defined:
            kept.append(match.group(0))
            found.add(name)
    models = work / "cell_models.v"
    models.write_text("\n".join(kept))
    return models, found


def write_bench(path, module, top, clock, holds, chains, cycles, period):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        high, low = module.ranges.get(port, (0, 0))
        width = f"[{high}:{low}] " if port in module.ranges else ""
        if direction == "input":
            value = 1 if holds.get(port, 0) else 0
            lines.append(f"  logic {width}{port} = '{value};")
            connections.append(f"    .{port} ({port})")
        elif direction == "output":
            lines.append(f"  wire {width}{port};")
            connections.append(f"    .{port} ({port})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += [f"  always #({period / 2.0:.3f}) {clock} = !{clock};", ""]

    # One line a cycle: the scan outputs, sampled mid-cycle, then the next bits in
    samples = " ".join("%b" for _ in chains)
    outputs = ", ".join(chain["scan_out"] for chain in chains)
    for chain in chains:
        lines.append(f"  localparam string PATTERN_{chain['number']} = \"{chain['pattern']}\";")
    lines += ["", "  initial begin", f"    for (int n = 0; n < {cycles}; n++) begin",
              f"      @(negedge {clock});",
              f"      $display(\"SHIFT %0d {samples}\", n, {outputs});"]
    for chain in chains:
        size = len(chain["pattern"])
        lines.append(f"      {chain['scan_in']} = n < {size} && PATTERN_{chain['number']}[n] == \"1\";")
    lines += ["    end", "    $display(\"SHIFT END\");", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def write_netlist(odb, work, threads):
    netlist = work / (odb.stem + ".v")
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                 work / "write_netlist.log", 600)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist of {odb}, see {work / 'write_netlist.log'}")
    print(f"Netlist {netlist} from {odb}")
    return netlist


def break_chain(netlist, work, instance, pin):
    # Tie one scan data pin low in a copy: the chain is cut ahead of that flop
    text = netlist.read_text()
    escaped = re.escape(instance if SIMPLE.match(instance) else instance + " ")
    match = re.search(rf"(?<![\w$\\]){escaped}\s*\(", text)
    if not match:
        raise CheckError(f"instance {instance} not found for --break")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    cut, count = re.subn(rf"\.{pin}\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise CheckError(f"pin {pin} of {instance} not found for --break")
    broken = work / (netlist.stem + "_broken.v")
    broken.write_text(text[:match.end()] + cut + text[end:])
    print(f"Broken netlist {broken}: {instance}/{pin} tied low")
    return broken


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation (Verilator)")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist; the first holds --top, others define its blocks")
    parser.add_argument("--odb", type=Path, help="database whose netlist is written and checked")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain numbers, e.g. 0,1 or 8,9")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--blackbox", type=Path, action="append", default=[],
                        help="Verilog file whose modules become empty models")
    parser.add_argument("--break", dest="break_chain", type=int, help="cut this chain in the middle")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period, ns")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/scan_shift")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and the run")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        # Tools and inputs
        for tool in ["verilator", "yosys"] + (["openroad"] if args.odb else []):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        for path in [LIBERTY] + CELL_MODELS + args.netlist + args.blackbox + ([args.odb] if args.odb else []):
            if not path.is_file():
                raise CheckError(f"{path} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        netlists = list(args.netlist)
        if args.odb:
            netlists.insert(0, write_netlist(args.odb.resolve(), args.work, args.threads))
        if not netlists:
            raise CheckError("give --netlist or --odb")
        numbers = [int(number) for number in args.chains.split(",")]
        holds = dict(DEFAULT_HOLDS)
        for hold in args.hold:
            port, value = hold.split("=")
            holds[port] = int(value, 0)

        cells = read_liberty(LIBERTY)
        modules = {}
        for path in netlists:
            modules.update(read_verilog(path))
        if args.top not in modules:
            raise CheckError(f"module {args.top} not found in {netlists[0]}")
        module = modules[args.top]
        for port in (args.clock, args.scan_in, args.scan_out):
            if port not in module.directions:
                raise CheckError(f"{args.top} has no port {port}")

        def chain_ports(number):
            return f"{args.scan_in}[{number}]", f"{args.scan_out}[{number}]"

        # Optional cut, then the check reads the cut netlist as its input
        if args.break_chain is not None:
            netlist = Netlist(module, cells, modules)
            scan_in, scan_out = chain_ports(args.break_chain)
            flops, _, problem, _ = netlist.trace(scan_in, scan_out, args.scan_in, args.scan_out)
            flops = [flop for flop in flops if flop in netlist.flop_output]
            if problem or not flops:
                raise CheckError(f"chain {args.break_chain} cannot be cut: {problem}")
            netlists[0] = break_chain(netlists[0], args.work, flops[len(flops) // 2], "SCD")
            modules.update(read_verilog(netlists[0]))
            module = modules[args.top]

        # Trace
        netlist = Netlist(module, cells, modules)
        chains = []
        problems = []
        chained = set()
        for number in numbers:
            scan_in, scan_out = chain_ports(number)
            flops, invert, problem, _ = netlist.trace(scan_in, scan_out, args.scan_in, args.scan_out)
            chained.update(flops)
            chains.append({"number": number, "scan_in": scan_in, "scan_out": scan_out,
                           "length": None if problem else len(flops), "invert": invert})
            if problem:
                problems.append(f"chain {number}: {problem}")
                print(f"Trace chain {number}: {scan_in} -> {scan_out}: {problem}")
            else:
                print(f"Trace chain {number}: {scan_in} -> {scan_out}: {len(flops)} flops, "
                      f"{'inverting' if invert else 'not inverting'}")
        unchained = [name for name in netlist.scan_flops if name not in chained]
        print(f"Scan flops in {args.top} itself: {len(netlist.scan_flops)}, "
              f"on the chains: {len(netlist.scan_flops) - len(unchained)}, with blocks: {len(chained)}")
        print(f"Spare flops outside the chains: {len(netlist.spare_flops)}")
        if unchained:
            problems.append(f"{len(unchained)} scan flops on none of the chains, e.g. {unchained[0]}")

        # Models
        used = {cell for module_item in modules.values() for cell, _, _ in module_item.instances}
        defined = set(modules)
        for path in CELL_MODELS:
            defined.update(re.findall(r"^\s*module\s+([\w$]+)", path.read_text(), re.M))
        library, found = cell_models(args.work, used, defined)
        defined |= found
        stubs = {}
        for path in args.blackbox:
            stubs.update(stub_modules(path, used - defined))
        for name in sorted(used - defined - set(stubs)):
            kit_model = SRAM_MODELS / f"{name}.v"
            if kit_model.is_file():
                stubs.update(stub_modules(kit_model, {name}))
        missing = sorted(used - defined - set(stubs))
        if missing:
            raise CheckError(f"no model for {', '.join(missing[:5])}")
        stub_file = args.work / "stubs.v"
        stub_file.write_text("".join(stubs.values()))
        if stubs:
            print(f"Empty models: {', '.join(sorted(stubs))}")

        # Patterns longer than the longest chain, not periodic, one for each chain
        bound = max([chain["length"] or len(netlist.scan_flops) for chain in chains])
        size = bound + PATTERN_MARGIN
        for chain in chains:
            generator = random.Random(chain["number"])
            chain["pattern"] = PATTERN_HEAD + "".join(generator.choice("01") for _ in range(size - len(PATTERN_HEAD)))
        cycles = bound + size
        bench = args.work / "scan_shift_tb.sv"
        write_bench(bench, module, args.top, args.clock, holds, chains, cycles, args.period)

        # Build and run
        build = args.work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb",
                   "--Mdir", str(build), "-j", str(args.threads), "-CFLAGS", "-O1",
                   "-o", "scan_shift", str(bench), str(library), str(stub_file)]
        command += [str(path) for path in CELL_MODELS + netlists]
        result = run(command, args.work / "build.log", args.timeout)
        binary = build / "scan_shift"
        if result.returncode != 0 or not binary.is_file():
            print(result.stdout[-3000:])
            raise CheckError(f"verilator build failed, see {args.work / 'build.log'}")
        print(f"Built in {time.monotonic() - start:.0f} s")
        result = run([str(binary)], args.work / "sim.log", args.timeout)
        samples = {}
        for line in result.stdout.splitlines():
            words = line.split()
            if len(words) == len(chains) + 2 and words[0] == "SHIFT":
                samples[int(words[1])] = words[2:]
        if result.returncode != 0 or "SHIFT END" not in result.stdout or len(samples) != cycles:
            raise CheckError(f"simulation did not finish, see {args.work / 'sim.log'}")

        # Compare bit for bit
        for index, chain in enumerate(chains):
            observed = "".join(samples[n][index] for n in range(cycles))
            length = chain["length"]
            pattern = chain["pattern"]
            expected = pattern if not chain["invert"] else pattern.translate(str.maketrans("01", "10"))
            if length is not None and observed[length:length + len(pattern)] == expected:
                print(f"Shift chain {chain['number']}: {len(pattern)} bits out of {chain['scan_out']} "
                      f"after {length} cycles, bit for bit")
                continue
            seen = [delay for delay in range(cycles - len(pattern) + 1)
                    if observed[delay:delay + len(pattern)] in (pattern, expected)]
            where = f"after {seen[0]} cycles" if seen else "never"
            if length is None:
                problems.append(f"chain {chain['number']}: pattern came out {where}")
            else:
                errors = sum(a != b for a, b in zip(observed[length:], expected))
                problems.append(f"chain {chain['number']}: {errors} of {len(pattern)} bits wrong after "
                                f"{length} cycles, pattern came out {where}")
            print(f"Shift {problems[-1]}")

    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error} ({time.monotonic() - start:.0f} s)")
        return 1

    summary = ", ".join(f"chain {chain['number']} {chain['length']}" for chain in chains)
    if problems:
        print(f"SCAN SHIFT FAIL: {'; '.join(problems)} ({time.monotonic() - start:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS: {summary} flops at {1000.0 / args.period:.0f} MHz ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
