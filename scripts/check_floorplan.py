# ===========================================================================
# check_floorplan.py : placed level against its floorplan and scan plan
# ===========================================================================

import os
import re
import sys

import odb

HALO_UM = 10.0
PIN_SPAN_UM = 320.0
ASPECT_RANGE = (1.40, 1.60)
UTILIZATION_RANGE = (0.47, 0.60)
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"

# The narrowest channel holds the two channel straps of the top grid.
TOP_CHANNEL_RANGE_UM = (20.0, 40.0)
TOP_SPINE_UM = 360.0
TOP_MARGIN_UM = 10.0
TOP_CLOCK_PIN_UM = 300.0
TOP_PIN_LAYERS = ("Metal3", "Metal5")
# The channel straps reach the die edge on TopMetal1 and are pins there.
TOP_SUPPLY_LAYERS = ("TopMetal1", "TopMetal2")
TOP_EAST_PREFIXES = ("m_axis_", "s_axil_")
TOP_ORIENT = {("upper", "left"): "R0", ("upper", "right"): "MY",
              ("lower", "left"): "MX", ("lower", "right"): "R180"}
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]),
            min(box[2], limit[2]), min(box[3], limit[3]))


def microns(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
placed = os.environ.get("CHECK_ODB", os.path.join(os.environ["RESULTS_DIR"], "3_place.odb"))
database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = microns(block.getDieArea(), dbu)
core = microns(block.getCoreArea(), dbu)
row_height = block.getRows()[0].getSite().getHeight() / dbu
print(f"check_floorplan: {placed}")

def check_partition():
    # ---------------------------------------------------------------------------
    # Outline
    # ---------------------------------------------------------------------------
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail(f"aspect ratio {aspect:.3f} outside {ASPECT_RANGE}")

    # ---------------------------------------------------------------------------
    # SRAMs
    # ---------------------------------------------------------------------------
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 4:
        fail(f"{len(macros)} SRAMs, 4 expected")

    expected_orient = {"u_mem0": "R90", "u_mem1": "R270"}
    bank_boxes = {}
    for inst in macros:
        name = inst.getName()
        box = microns(inst.getBBox(), dbu)
        parts = name.replace(".", "/").split("/")
        bank = next((part for part in parts if part.startswith("u_bank_")), None)
        memory = next((part for part in parts if part in expected_orient), None)
        if bank is None or memory is None:
            fail(f"SRAM {name} is outside the bank hierarchy")
            continue
        bank_boxes.setdefault(bank, {})[memory] = box
        if inst.getOrient() != expected_orient[memory]:
            fail(f"SRAM {name} is {inst.getOrient()}, {expected_orient[memory]} expected")
        if core[3] - box[3] > row_height:
            fail(f"SRAM {name} top edge {box[3]:.2f} is not at the north edge {core[3]:.2f}")
        if not inst.isFixed():
            fail(f"SRAM {name} is not fixed")

    middle = (core[0] + core[2]) / 2
    for bank, side in (("u_bank_even", "west"), ("u_bank_odd", "east")):
        pair = bank_boxes.get(bank, {})
        if len(pair) != 2:
            fail(f"{bank} has {len(pair)} SRAMs, 2 expected")
            continue
        if pair["u_mem0"][2] > pair["u_mem1"][0]:
            fail(f"{bank}: u_mem0 is not west of u_mem1 across the channel")
        centre = (pair["u_mem0"][0] + pair["u_mem1"][2]) / 2
        if (side == "west") != (centre < middle):
            fail(f"{bank} is not in the {side} half")
        channel = pair["u_mem1"][0] - pair["u_mem0"][2]
        print(f"{bank}: channel {channel:.2f} um")
        if channel < 2 * HALO_UM + 40.0:
            fail(f"{bank}: channel of {channel:.2f} um leaves no room for the pipeline")

    # ---------------------------------------------------------------------------
    # Halos and utilization
    # ---------------------------------------------------------------------------
    keepouts = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
                for box in (microns(inst.getBBox(), dbu) for inst in macros)]

    for row in block.getRows():
        row_box = microns(row.getBBox(), dbu)
        if any(boxes_overlap(row_box, keepout) for keepout in keepouts):
            fail(f"row {row.getName()} enters an SRAM halo")

    cell_area = 0.0
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        box = microns(inst.getBBox(), dbu)
        cell_area += box_area(box)
        if any(boxes_overlap(box, keepout) for keepout in keepouts):
            intruders += 1
    if intruders:
        fail(f"{intruders} cells inside SRAM halos")

    blocked = sum(box_area(clip(keepout, core)) for keepout in keepouts)
    free = box_area(core) - blocked
    utilization = cell_area / free
    print(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2)")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail(f"utilization {100 * utilization:.1f}% outside {UTILIZATION_RANGE}")

    # ---------------------------------------------------------------------------
    # Pins and layers
    # ---------------------------------------------------------------------------
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                box = microns(shape, dbu)
                if supply:
                    if layer != SUPPLY_LAYER:
                        fail(f"supply pin {name} on {layer}, {SUPPLY_LAYER} expected")
                    continue
                if layer not in SIGNAL_LAYERS:
                    fail(f"pin {name} on {layer}, outside {SIGNAL_LAYERS}")
                if box[1] > die[1] + 1e-3:
                    fail(f"pin {name} is not on the south edge")
                if box[0] < die[2] - PIN_SPAN_UM:
                    fail(f"pin {name} at x {box[0]:.2f} is outside the east pin span")
        if not bterm.getBPins():
            fail(f"pin {name} is not placed")

    settings = {
        "MIN_ROUTING_LAYER": SIGNAL_LAYERS[0],
        "MAX_ROUTING_LAYER": SIGNAL_LAYERS[-1],
    }
    for key, value in settings.items():
        if os.environ.get(key) != value:
            fail(f"{key} is {os.environ.get(key)}, {value} expected")

    # ---------------------------------------------------------------------------
    # Scan chains
    # ---------------------------------------------------------------------------
    # Spare flops stand outside the chains, with their clock held by a tie cell.
    scan_flops = set()
    spare_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.fullmatch(r"spare_\d+_flop", inst.getName()):
            clock = inst.findITerm("CLK").getNet()
            driver = clock.getFirstOutput() if clock is not None else None
            if driver is None or driver.getInst().getMaster().getName() != "sg13g2_tielo":
                fail(f"spare flop {inst.getName()} has no tied clock")
            spare_flops += 1
        elif master.isSequential() and inst.findITerm("D") is not None:
            if inst.findITerm("SCD") is None:
                fail(f"flop {inst.getName()} has no scan input")
            else:
                scan_flops.add(inst.getName())


    def fan_out(net):
        """Nets and loads reached from a chain net through repair buffers."""
        nets, loads, pending = [], [], [net]
        while pending and len(nets) < 200:
            current = pending.pop()
            nets.append(current)
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith(BUFFER_PREFIXES):
                    output = next(term for term in inst.getITerms() if term.isOutputSignal())
                    if output.getNet() is not None:
                        pending.append(output.getNet())
                else:
                    loads.append(iterm)
        return nets, loads


    def next_scan_inputs(net):
        return [iterm for iterm in fan_out(net)[1] if iterm.getMTerm().getName() == "SCD"]


    def reaches(net, bterm_name):
        return any(bterm.getName() == bterm_name
                   for current in fan_out(net)[0] for bterm in current.getBTerms())


    stitched = set()
    lengths = []
    for number in (0, 1):
        scan_in = block.findBTerm(f"scan_in[{number}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"scan_in[{number}] is missing or open")
            continue
        net = scan_in.getNet()
        length = 0
        while True:
            loads = next_scan_inputs(net)
            if len(loads) > 1:
                fail(f"chain {number} forks after {length} flops")
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in stitched:
                fail(f"chain {number} loops at {inst.getName()}")
                break
            stitched.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        if net is None or not reaches(net, f"scan_out[{number}]"):
            fail(f"chain {number} does not end at scan_out[{number}]")
        lengths.append(length)
        print(f"chain {number}: {length} flops")

    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    print(f"spare flops: {spare_flops}, outside the chains")
    if len(lengths) == 2 and abs(lengths[0] - lengths[1]) > max(lengths) * 0.02:
        fail(f"chains are unbalanced: {lengths}")


def check_top():
    # Outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    print(f"outline {width:.2f} x {height:.2f} um, {width * height:,.0f} um2, "
          f"centre ({centre[0]:.2f}, {centre[1]:.2f})")

    # Partitions by quadrant
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "hist_chan"]
    if len(partitions) != 4:
        fail(f"{len(partitions)} partitions, 4 expected")
    boxes = {}
    for inst in partitions:
        name = inst.getName()
        box = microns(inst.getBBox(), dbu)
        boxes[name] = box
        quadrant = ("upper" if box[1] > centre[1] else "lower",
                    "left" if box[2] < centre[0] else "right")
        print(f"{name}: {quadrant[0]} {quadrant[1]} {inst.getOrient()} "
              f"({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
        if inst.getOrient() != TOP_ORIENT.get(quadrant):
            fail(f"{name} is {inst.getOrient()} in the {' '.join(quadrant)} corner, "
                 f"{TOP_ORIENT.get(quadrant)} expected")
        if not inst.isFixed():
            fail(f"{name} is not fixed")
        margins = (box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        outer = (margins[0] if quadrant[1] == "left" else margins[2],
                 margins[3] if quadrant[0] == "upper" else margins[1])
        if any(abs(value - TOP_MARGIN_UM) > 0.005 for value in outer):
            fail(f"{name} stands {outer[0]:.2f} um and {outer[1]:.2f} um from the die edges, "
                 f"{TOP_MARGIN_UM:.2f} um expected")

    # Channel and spine between adjacent partitions
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if boxes_overlap(a, b):
                fail(f"{first} overlaps {second}")
                continue
            if a[1] < b[3] and b[1] < a[3]:
                channel = max(b[0] - a[2], a[0] - b[2])
                print(f"channel {first} to {second}: {channel:.2f} um")
                if not TOP_CHANNEL_RANGE_UM[0] <= channel <= TOP_CHANNEL_RANGE_UM[1]:
                    fail(f"channel {first} to {second} is {channel:.2f} um, "
                         f"outside {TOP_CHANNEL_RANGE_UM} um")
            elif a[0] < b[2] and b[0] < a[2]:
                spine = max(b[1] - a[3], a[1] - b[3])
                print(f"spine {first} to {second}: {spine:.2f} um")
                if abs(spine - TOP_SPINE_UM) > row_height:
                    fail(f"spine {first} to {second} is {spine:.2f} um, "
                         f"{TOP_SPINE_UM:.0f} um expected within one row")

    # Partition pins against the die centre
    for name in names:
        inst = block.findInst(name)
        clock = microns(inst.findITerm("clk").getBBox(), dbu)
        signal = [microns(iterm.getBBox(), dbu) for iterm in inst.getITerms()
                  if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        distance = {}
        for label, box in (("clock pin", clock),) + tuple(("pin span", box) for box in signal):
            dx = abs((box[0] + box[2]) / 2 - centre[0])
            dy = abs((box[1] + box[3]) / 2 - centre[1])
            straight = (dx * dx + dy * dy) ** 0.5
            if label not in distance or straight > distance[label][2]:
                distance[label] = (dx, dy, straight)
        dx, dy, straight = distance["clock pin"]
        print(f"{name} clock pin: {dx:.2f} um across, {dy:.2f} um up or down, "
              f"{dx + dy:.2f} um of wire, {straight:.2f} um straight")
        print(f"{name} pin span far end: {distance['pin span'][2]:.2f} um straight")
        if straight > TOP_CLOCK_PIN_UM:
            fail(f"{name} clock pin is {straight:.2f} um from the die centre, "
                 f"over {TOP_CLOCK_PIN_UM:.0f} um")

    # Spine SRAMs
    spine_box = (die[0], max(box[3] for box in boxes.values() if box[3] < centre[1]),
                 die[2], min(box[1] for box in boxes.values() if box[1] > centre[1]))
    srams = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getName() != "hist_chan"]
    if len(srams) != 2:
        fail(f"{len(srams)} spine SRAMs, 2 expected")
    for inst in srams:
        box = microns(inst.getBBox(), dbu)
        if inst.getOrient() != "MX":
            fail(f"SRAM {inst.getName()} is {inst.getOrient()}, MX expected")
        if not inst.isFixed():
            fail(f"SRAM {inst.getName()} is not fixed")
        if clip(box, spine_box) != box:
            fail(f"SRAM {inst.getName()} leaves the spine")

    # Rows and cells in the spine
    cell_area = 0.0
    row_area = 0.0
    for row in block.getRows():
        row_box = microns(row.getBBox(), dbu)
        row_area += box_area(row_box)
        if clip(row_box, spine_box) != row_box:
            fail(f"row {row.getName()} leaves the spine")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        cell_area += box_area(microns(inst.getBBox(), dbu))
    print(f"spine utilization {100 * cell_area / row_area:.1f}% "
          f"({cell_area:.0f} um2 of cells over {row_area:.0f} um2 of rows)")

    # Pin sides and layers
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    if shape.getTechLayer().getName() not in TOP_SUPPLY_LAYERS:
                        fail(f"supply pin {name} on {shape.getTechLayer().getName()}, "
                             f"outside {TOP_SUPPLY_LAYERS}")
            continue
        if not bterm.getBPins():
            fail(f"pin {name} is not placed")
        east = name.startswith(TOP_EAST_PREFIXES)
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                box = microns(shape, dbu)
                layer = shape.getTechLayer().getName()
                if layer not in TOP_PIN_LAYERS:
                    fail(f"pin {name} on {layer}, outside {TOP_PIN_LAYERS}")
                edge = box[2] >= die[2] - 1e-3 if east else box[0] <= die[0] + 1e-3
                if not edge:
                    fail(f"pin {name} is not on the {'east' if east else 'west'} edge")
                if box[1] < spine_box[1] or box[3] > spine_box[3]:
                    fail(f"pin {name} at y {box[1]:.2f} is outside the spine")

    settings = {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "TopMetal1"}
    for key, value in settings.items():
        if os.environ.get(key) != value:
            fail(f"{key} is {os.environ.get(key)}, {value} expected")

    # The top's chains run through the partitions and are traced by the scan
    # shift simulation, not here.
    print("scan chains: not traced at the top")


if block.getName() == "hist_top":
    check_top()
else:
    check_partition()

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: clean")
