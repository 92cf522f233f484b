# ===========================================================================
# integration_figures.py : die, pins, supply pins and clock port figures
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

from rst_table import add_output_arguments, banner, headings, table

CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
SUPPLIES = ("VDD", "VSS")


class FigureError(Exception):
    pass


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": die[2] - x1, "south": y0, "north": die[3] - y1}
    return min(distances, key=distances.get)


def die_section(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    rows = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            master = inst.getMaster()
            rows.append([f"``{inst.getName()}``", master.getName(), inst.getOrient(),
                         f"({x / dbu:,.2f}, {y / dbu:,.2f})",
                         f"{master.getWidth() / dbu:,.2f} x {master.getHeight() / dbu:,.2f}"])
    return die, "\n".join([
        f"The die is {die[2] - die[0]:,.2f} um by {die[3] - die[1]:,.2f} um. Its macros are placed as given in "
        "the following table, with the lower left corner of each.\n",
        table(["Instance", "Master", "Orientation", "Origin (um)", "Size (um)"], rows, right=set())])


def pin_section(block, dbu, die):
    edges = defaultdict(list)
    layers = defaultdict(set)
    clock = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise FigureError(f"port {bterm.getName()} has no pin shape")
        box = box_um(boxes[0], dbu)
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        edges[edge].append(along)
        layers[edge].update(box.getTechLayer().getName() for box in boxes)
        if bterm.getName() == "clk":
            clock = (edge, box, boxes[0].getTechLayer().getName())
    if clock is None:
        raise FigureError("no clk port")
    rows = []
    for edge in ("west", "east", "north", "south"):
        if edges[edge]:
            low = min(edges[edge])
            high = max(edges[edge])
            rows.append([edge, len(edges[edge]), f"{low:,.2f}", f"{high:,.2f}", f"{high - low:,.2f}",
                         ", ".join(sorted(layers[edge]))])
    edge, box, layer = clock
    return "\n".join([
        "The signal pins lie on the edges given in the following table, with the first and last pin centre "
        "along the edge, from the south or the west corner.\n",
        table(["Edge", "Pins", "First (um)", "Last (um)", "Span (um)", "Layers"], rows, right={1, 2, 3, 4}),
        f"``clk`` is on the {edge} edge on {layer}, centred at "
        f"({(box[0] + box[2]) / 2:,.2f}, {(box[1] + box[3]) / 2:,.2f}) um.\n"])


def supply_section(block, dbu, die):
    rows = []
    for name in SUPPLIES:
        bterm = block.findBTerm(name)
        if bterm is None:
            raise FigureError(f"no {name} pin")
        shapes = defaultdict(list)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                corners = box_um(box, dbu)
                size = (round(corners[2] - corners[0], 2), round(corners[3] - corners[1], 2))
                shapes[(box.getTechLayer().getName(), size)].append(corners)
        if not shapes:
            raise FigureError(f"{name} has no pin shape")
        for (layer, size), boxes in sorted(shapes.items()):
            horizontal = size[0] >= size[1]
            centres = sorted({round((box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2, 2)
                              for box in boxes})
            steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            edges = sorted({edge_of(box, die) for box in boxes}) if size[0] < die[2] - die[0] else ["west", "east"]
            rows.append([name, layer, f"{size[0]:,.2f} x {size[1]:,.2f}", len(boxes),
                         f"{steps[0]:g}" if steps and max(size) > 100 else "-", ", ".join(edges)])
    return "\n".join([
        "The supply pins of the abstract are given in the following table, by net, layer and shape size "
        "(width by height, in um), with the smallest distance between the centres of equal straps of one net "
        "and the die edges that the shapes reach.\n",
        table(["Net", "Layer", "Shape (um)", "Shapes", "Pitch (um)", "Edges"], rows, right={3, 4})])


def clock_section(views, level):
    rows = []
    for corner, spef_corner in CORNERS:
        library = views / f"{level}_{corner}.lib"
        spef = views / f"{level}_{spef_corner}.spef"
        for path in (library, spef):
            if not path.is_file():
                raise FigureError(f"missing file {path}")
        text = library.read_text()
        match = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
        if not match:
            raise FigureError(f"{library} has no clk pin")
        pin = match.group(1)
        capacitance = float(re.search(r"capacitance : (\S+);", pin).group(1))
        paths = {}
        for kind in ("min", "max"):
            found = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"(\S+)\"\)", pin)
            if not found:
                raise FigureError(f"{library} gives no {kind} clock tree path on clk")
            paths[kind] = float(found.group(1))
        key = names_of(spef).get("clk", "clk")
        wire = None
        with open(spef) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "*D_NET" and fields[1] == key:
                    wire = float(fields[2])
                    break
        if wire is None:
            raise FigureError(f"{spef} has no net clk")
        unit = re.search(r"^\*C_UNIT (\S+) PF", open(spef).read(4096), re.M)
        if not unit:
            raise FigureError(f"{spef} gives no capacitance unit in pF")
        wire *= float(unit.group(1))
        rows.append([corner, f"{capacitance:.4f}", f"{wire:.4f}", f"{paths['min']:.3f}", f"{paths['max']:.3f}"])
    return "\n".join([
        "The clock port seen from outside is given in the following table, from the block's Liberty model "
        "(pin capacitance and the shortest and longest clock path inside) and its extracted parasitics "
        "(total capacitance of the port net's wire).\n",
        table(["Corner", "Pin capacitance (pF)", "Port net (pF)", "Shortest path (ns)", "Longest path (ns)"], rows)])


def names_of(spef):
    """Name map of a SPEF, from the net name to its index."""
    names = {}
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[1]] = fields[0]
    return names


def main():
    parser = argparse.ArgumentParser(description="Integration figures as a reStructuredText include")
    parser.add_argument("--odb", type=Path, required=True, help="routed top")
    parser.add_argument("--views", type=Path, required=True, help="the top's hand-off views")
    add_output_arguments(parser, sessions=False)
    args = parser.parse_args()

    try:
        if not args.odb.is_file():
            raise FigureError(f"missing file {args.odb}")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(args.odb))
        block = database.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        die, placements = die_section(block, dbu)
        titles = headings(args.section, ["Die and macros", "Pins", "Supply pins", "Clock port"])
        sections = [placements, pin_section(block, dbu, die), supply_section(block, dbu, die),
                    clock_section(args.views, block.getName())]
        text = [banner("integration.inc", "integration-figures", args.layout_commit)]
        text += [part for pair in zip(titles, sections) for part in pair]
    except (FigureError, OSError, AttributeError) as error:
        print(f"FAIL: {error}")
        print("integration_figures: FAIL")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print(f"integration_figures: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
