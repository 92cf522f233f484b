# ===========================================================================
# clock_tree.py : clock tree of a routed level, read by query
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import odb

# Cells that pass the clock on, by master name, with their clock input and
# output. The tree builder's dummy loads are buffers with an open output.
PASSING = [
    (re.compile(r"^sg13g2_(buf|dlygate)"), "A", "X"),
    (re.compile(r"^sg13g2_inv"), "A", "Y"),
    (re.compile(r"^sg13g2_\w*lgcp"), "CLK", "GCLK"),
]
SKIPPED = re.compile(r"^sg13g2_antenna")
SRAM_CLOCKS = ("A_CLK", "B_CLK")


class TreeError(Exception):
    pass


def plain(name):
    """A database name as the timer and the power report spell it."""
    return name.replace("\\", "")


def passing_pins(master):
    for pattern, input_pin, output_pin in PASSING:
        if pattern.search(master):
            return input_pin, output_pin
    return None


def wire_layers(net):
    """Routed length of a net by layer, in um."""
    wire = net.getWire()
    lengths = {}
    if wire is None:
        return lengths
    dbu = net.getBlock().getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in starts:
            last = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if last is not None and last[2] == layer:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y, layer)
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and last is not None:
            last = (last[0], last[1], decoder.getLayer().getName())
    return {layer: round(length, 1) for layer, length in sorted(lengths.items())}


def location(inst, dbu):
    box = inst.getBBox()
    return [round((box.xMin() + box.xMax()) / 2 / dbu, 1), round((box.yMin() + box.yMax()) / 2 / dbu, 1)]


class Tree:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.cells = []
        self.nets = []
        self.sinks = []

    def walk(self, net, parent, depth, branch):
        """Record the net, then each cell that it clocks, down to the sinks."""
        rule = net.getNonDefaultRule()
        self.nets.append({"net": plain(net.getName()), "parent": parent, "branch": branch,
                          "rule": rule.getName() if rule else "", "layers": wire_layers(net)})
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SKIPPED.search(master):
                continue
            pins = passing_pins(master)
            if pins and pin == pins[0]:
                output = inst.findITerm(pins[1]).getNet()
                kind = "gate" if "lgcp" in master else ("delay" if "dlygate" in master else "buffer")
                self.cells.append({"name": plain(inst.getName()), "master": master, "kind": kind, "depth": depth,
                                   "net": plain(net.getName()), "branch": branch,
                                   "location": location(inst, self.dbu), "load": output is None})
                if output is not None:
                    below = plain(inst.getName()) if kind == "gate" else branch
                    if inst.getName().startswith("clock_free_root"):
                        below = "free"
                    self.walk(output, plain(inst.getName()), depth + 1, below)
            else:
                is_macro = inst.getMaster().isBlock()
                self.sinks.append({"pin": f"{plain(inst.getName())}/{pin}", "master": master, "depth": depth,
                                   "branch": branch, "net": plain(net.getName()),
                                   "kind": "block" if master.startswith("hist_") else
                                           ("sram" if is_macro else "flop")})


def source(net):
    """The cell or port behind a net, through buffers and delay cells, and how many."""
    buffers = 0
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            ports = net.getBTerms()
            return (plain(ports[0].getName()) if ports else ""), buffers
        inst = driver.getInst()
        if not re.match(r"^sg13g2_(buf_|dlygate)", inst.getMaster().getName()):
            return plain(inst.getName()), buffers
        buffers += 1
        net = inst.findITerm("A").getNet()
    return "", buffers


def gate_enables(block):
    """Root gates with the sources of their enable and test enable."""
    gates = []
    for inst in block.getInsts():
        if "lgcp" not in inst.getMaster().getName():
            continue
        entry = {"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                 "location": location(inst, block.getDbUnitsPerMicron())}
        for pin in ("GATE", "SCE"):
            iterm = inst.findITerm(pin)
            driver, buffers = source(iterm.getNet() if iterm else None)
            entry[pin] = {"driver": driver, "buffers": buffers}
        gates.append(entry)
    return gates


def read_level(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise TreeError(f"{path} holds no design")
    block = chip.getBlock()
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        raise TreeError(f"{path} has no connected clk port")
    dbu = block.getDbUnitsPerMicron()
    box = port.getBBox()
    die = block.getDieArea()
    pin_layers = sorted({shape.getTechLayer().getName() for bpin in port.getBPins() for shape in bpin.getBoxes()})

    tree = Tree(block)
    tree.walk(port.getNet(), "clk", 0, "root")
    if not tree.sinks:
        raise TreeError(f"{path}: the clk port reaches no sink")

    blocks = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("hist_") and inst.getMaster().isBlock():
            iterm = inst.findITerm("clk")
            pin_box = iterm.getBBox()
            blocks.append({"name": inst.getName(), "orient": inst.getOrient(),
                           "pin": [round((pin_box.xMin() + pin_box.xMax()) / 2 / dbu, 1),
                                   round((pin_box.yMin() + pin_box.yMax()) / 2 / dbu, 1)]})
    return {
        "design": block.getName(),
        "die": [die.xMax() / dbu, die.yMax() / dbu],
        "port": {"location": [round((box.xMin() + box.xMax()) / 2 / dbu, 1),
                              round((box.yMin() + box.yMax()) / 2 / dbu, 1)],
                 "layers": pin_layers},
        "nets": tree.nets,
        "cells": tree.cells,
        "sinks": tree.sinks,
        "gates": gate_enables(block),
        "blocks": blocks,
    }


def main():
    parser = argparse.ArgumentParser(description="Clock tree of routed levels, as JSON")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DATABASE")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    result = {}
    for level in args.levels:
        name, _, path = level.partition("=")
        try:
            if not Path(path).is_file():
                raise TreeError(f"missing file {path}")
            result[name] = read_level(Path(path))
        except TreeError as error:
            failures.append(f"{name}: {error}")
            continue
        tree = result[name]
        print(f"{name}: {len(tree['nets'])} clock nets, {len(tree['cells'])} tree cells, "
              f"{len(tree['sinks'])} sinks, {len(tree['gates'])} clock gates")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(result, indent=1))
    for failure in failures:
        print(f"FAIL: {failure}")
    print("clock_tree: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
