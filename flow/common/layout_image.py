# ===========================================================================
# layout_image.py : small picture of a routed level with its spares
# ===========================================================================

import re

import pya

# Inputs from klayout -rd
layout_file = gds
image_file = png
layer_file = lyp
def_file = spares
width, height = int(size.split("x")[0]), int(size.split("x")[1])

view = pya.LayoutView()
view.load_layout(layout_file, 0)
view.load_layer_props(layer_file)

# Top cell only: the routing and the grid, with the macros and cells as
# outlines, since their own metal hides the routing at this size.
# TopMetal2 is left out, because its straps cover the top's die.
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

shown = ("Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "TopMetal1.drawing", "prBoundary")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = any(name in properties.name for name in shown)
    view.set_layer_properties(node, properties)
    node.next()

# Spare cell groups from the DEF, as blue squares about 1.5% of the die wide
units = 1000.0
groups = {}
with open(def_file) as stream:
    for line in stream:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*- (spare_\d+)_\w+ \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            groups.setdefault(found.group(1), []).append((int(found.group(2)) / units, int(found.group(3)) / units))
if not groups:
    raise SystemExit(f"layout_image: no spare cells in {def_file}")

view.zoom_fit()
die = view.box()
half = max(die.width(), die.height()) * 0.0075
markers = []
for points in groups.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    marker = pya.Marker(view)
    marker.set(pya.DBox(x - half, y - half, x + half, y + half))
    marker.color = 0x0030FF
    marker.frame_color = 0x000080
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)
print(f"layout_image: {len(groups)} spare groups marked")

view.save_image(image_file, width, height)
