# ===========================================================================
# split_nets.py : routed nets whose wiring falls apart
# ===========================================================================
"""Lists the nets whose wires, vias and patches form more connected pieces
in a routed DEF than in a reference DEF of the same design. Each DEF comes
with a file of pin boxes (net, then the box of each of its instance pins),
and Metal1 shapes that touch one pin box count as joined through that pin.
Comparing with the reference leaves out nets whose pieces meet in ways the
boxes do not show, such as inside a macro pin on a higher layer."""
import re
import sys

VIA_LAYERS = re.compile(r"^(Via)(\d)|^(TopVia)(\d)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_layers(name, layers):
    """Lower and upper routing layer of a via, from its name or its master."""
    if name in layers:
        return layers[name]
    match = VIA_LAYERS.match(name)
    if match is None:
        raise ValueError(f"via {name} has no known layers")
    if match.group(1):
        lower = int(match.group(2))
        return (f"Metal{lower}", f"Metal{lower + 1}")
    upper = int(match.group(4))
    return ("Metal5", "TopMetal1") if upper == 1 else ("TopMetal1", "TopMetal2")


class Pieces:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def count(self):
        return len({self.find(item) for item in range(len(self.parent))})


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def net_pieces(statements, via_map, pins):
    """Number of connected pieces among the wires, vias and patches of a net."""
    shapes = []
    vias = []
    for statement in statements:
        tokens = statement.replace("TAPER", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        text = " ".join(tokens[1:])
        points = []
        last = [None, None]
        for x_text, y_text in POINT.findall(text):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            last = [x, y]
            points.append((x, y))
        rest = POINT.sub(" ", text).split()
        if "RECT" in rest:
            numbers = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
            x, y = points[0]
            shapes.append((layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
            continue
        for start, end in zip(points, points[1:]):
            shapes.append((layer, (min(start[0], end[0]), min(start[1], end[1]),
                                   max(start[0], end[0]), max(start[1], end[1]))))
        names = [token for token in rest if token not in ("VIRTUAL", "MASK")]
        if names:
            x, y = points[-1]
            lower, upper = via_layers(names[-1], via_map)
            shapes.append((lower, (x, y, x, y)))
            shapes.append((upper, (x, y, x, y)))
            vias.append((len(shapes) - 2, len(shapes) - 1))
        elif len(points) == 1:
            x, y = points[0]
            shapes.append((layer, (x, y, x, y)))

    pieces = Pieces()
    for _ in shapes:
        pieces.add()
    for lower, upper in vias:
        pieces.join(lower, upper)
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][0] == shapes[second][0] and touches(shapes[first][1], shapes[second][1]):
                pieces.join(first, second)
    for pin in pins:
        inside = [index for index, (layer, box) in enumerate(shapes) if layer == "Metal1" and touches(box, pin)]
        for index in inside[1:]:
            pieces.join(inside[0], index)
    return pieces.count() if shapes else 0


def read_pins(path):
    """Pin boxes by net name, with the DEF's escapes taken out."""
    pins = {}
    with open(path) as lines:
        for line in lines:
            name, box = line.rstrip("\n").split("\t")
            pins.setdefault(name.replace("\\", ""), []).append(tuple(int(value) for value in box.split()))
    return pins


def split_counts(stem):
    """Pieces of every routed net of STEM.def, joined through STEM.pins."""
    path = f"{stem}.def"
    pins = read_pins(f"{stem}.pins")
    text = open(path).read()
    if "\nNETS " not in text:
        sys.exit(f"split_nets: no NETS section in {path}")
    via_map = {}
    if "\nVIAS " in text:
        vias_text = text.split("\nVIAS ", 1)[1].split("END VIAS")[0]
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", vias_text, re.S | re.M):
            layers = re.findall(r"\+ LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
            if layers:
                via_map[name] = layers[0]
    counts = {}
    nets_text = text.split("\nNETS ", 1)[1].split("\nEND NETS")[0]
    for block in nets_text.split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if header is None or re.search(r"\+ (ROUTED|FIXED)\b", block) is None:
            continue
        routing = re.split(r"\+ (?:ROUTED|FIXED)\b", block, maxsplit=1)[1]
        routing = re.split(r"\n\s*\+ (?!ROUTED|FIXED)", routing)[0]
        name = header.group(1)
        counts[name] = net_pieces(re.split(r"\bNEW\b", routing), via_map, pins.get(name.replace("\\", ""), []))
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: split_nets.py REFERENCE ROUTED OUT.txt (each of REFERENCE and ROUTED names a .def and a .pins file)")
    before = split_counts(sys.argv[1])
    after = split_counts(sys.argv[2])
    split = sorted(name for name, count in after.items() if count > max(1, before.get(name, 1)))
    with open(sys.argv[3], "w") as out:
        out.write("".join(f"{name}\n" for name in split))
    print(f"split_nets: {len(split)} of {len(after)} routed nets in more pieces than before")


if __name__ == "__main__":
    main()
