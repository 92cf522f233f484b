#!/usr/bin/env python3
# ===========================================================================
# partition_budget_views.py : partition LEF and Liberty from its budget
# ===========================================================================
"""Write a LEF and Liberty views of hist_chan from its planned outline and
port budget, for the top flow to use until the hardened views exist."""

import argparse
import pathlib
import re

# ---------------------------------------------------------------------------
# Outline, pins and grid
# ---------------------------------------------------------------------------
WIDTH         = 1294.08
HEIGHT        = 865.62
PIN_PITCH     = 0.96
CLOCK_FROM_EAST = 174.24
PIN_WIDTH     = 0.26
PIN_DEPTH     = 0.52
STRAP_WIDTH   = 4.00
STRAP_PITCH   = 75.60
STRAP_OFFSET  = 10.00
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS    = ["Metal2", "Metal4"]

# Budget: 8.70 ns less 0.26 ns of uncertainty less 3.5 ns outside the
# partition leaves 4.94 ns inside, from pin to register and register to pin.
SETUP_NS      = 4.94
HOLD_NS       = 0.10
CLOCK_TO_OUT  = 4.94
OUT_SLEW_NS   = 0.15
IN_CAP_PF     = 0.005
OUT_MAX_CAP   = 0.300

CORNERS = {
    "slow": ("1.08", "125"),
    "typ":  ("1.20", "25"),
    "fast": ("1.32", "-40"),
}


def filter_taps(package):
    text = package.read_text()
    return int(re.search(r"FILTER_TAPS\s*=\s*(\d+)", text).group(1))


def ports(taps):
    """Ports of hist_chan in the order of its port table: name, width, direction."""
    return [
        ("clk", 1, "input"),
        ("rst_n", 1, "input"),
        ("ph_valid", 1, "input"),
        ("ph_bin", 10, "input"),
        ("ph_weight", 8, "input"),
        ("ph_parity", 1, "input"),
        ("ph_lower_en", 1, "input"),
        ("ph_upper_en", 1, "input"),
        ("col_close", 1, "input"),
        ("col_index", 10, "input"),
        ("cfg_threshold", 24, "input"),
        ("cfg_coef", 8 * taps, "input"),
        ("pt_valid", 1, "output"),
        ("pt_ready", 1, "input"),
        ("pt_data", 64, "output"),
        ("pt_count", 2, "output"),
        ("pt_last", 1, "output"),
        ("st_ready", 1, "output"),
        ("st_busy", 1, "output"),
        ("st_drop", 1, "output"),
        ("scan_en", 1, "input"),
        ("test_mode", 1, "input"),
        ("scan_in", 2, "input"),
        ("scan_out", 2, "output"),
    ]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def pin_slots(port_list):
    """Signal pins west and east of the clock pin, inputs west, outputs east."""
    inputs = [b for n, w, d in port_list if d == "input" and n != "clk" for b in bits(n, w)]
    outputs = [b for n, w, d in port_list if d == "output" for b in bits(n, w)]
    clock_x = WIDTH - CLOCK_FROM_EAST
    slots = {"clk": (clock_x, 0)}
    for k, name in enumerate(reversed(inputs), start=1):
        slots[name] = (clock_x - k * PIN_PITCH, k % 2)
    for k, name in enumerate(outputs, start=1):
        slots[name] = (clock_x + k * PIN_PITCH, k % 2)
    return slots


def write_lef(path, port_list):
    slots = pin_slots(port_list)
    direction = {b: d.upper() for n, w, d in port_list for b in bits(n, w)}
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO hist_chan",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN hist_chan 0 0 ;",
        f"  SIZE {WIDTH:.2f} BY {HEIGHT:.2f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, (x, layer) in slots.items():
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction[name]} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYERS[layer]} ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    straps = {"VDD": [], "VSS": []}
    x = STRAP_OFFSET
    while x + STRAP_WIDTH + STRAP_PITCH / 2 <= WIDTH:
        straps["VDD"].append(x)
        straps["VSS"].append(x + STRAP_PITCH / 2)
        x += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for left in straps[net]:
            lines += [
                "    PORT",
                "      LAYER TopMetal1 ;",
                f"        RECT {left:.3f} 0.000 {left + STRAP_WIDTH:.3f} {HEIGHT:.3f} ;",
                "    END",
            ]
        lines.append(f"  END {net}")

    # Obstructions leave a 2 um strip free at the pin span for pin access.
    span_left = min(x for x, _ in slots.values()) - 2.0
    span_right = max(x for x, _ in slots.values()) + 2.0
    lines.append("  OBS")
    for layer in SIGNAL_LAYERS:
        lines += [
            f"    LAYER {layer} ;",
            f"      RECT 0.000 2.000 {WIDTH:.3f} {HEIGHT:.3f} ;",
            f"      RECT 0.000 0.000 {span_left:.3f} 2.000 ;",
            f"      RECT {span_right:.3f} 0.000 {WIDTH:.3f} 2.000 ;",
        ]
    edges = sorted(straps["VDD"] + straps["VSS"])
    lines.append("    LAYER TopMetal1 ;")
    gaps = [(0.0, edges[0] - 2.0)]
    gaps += [(a + STRAP_WIDTH + 2.0, b - 2.0) for a, b in zip(edges, edges[1:])]
    gaps.append((edges[-1] + STRAP_WIDTH + 2.0, WIDTH))
    for left, right in gaps:
        if right > left:
            lines.append(f"      RECT {left:.3f} 0.000 {right:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END hist_chan", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def constraint(kind, value):
    return [
        "      timing () {",
        '        related_pin : "clk" ;',
        f"        timing_type : {kind} ;",
        f'        rise_constraint (scalar) {{ values ("{value:.3f}") ; }}',
        f'        fall_constraint (scalar) {{ values ("{value:.3f}") ; }}',
        "      }",
    ]


def pin_body(name, direction):
    body = [f"      direction : {direction} ;"]
    if name == "clk":
        body += ["      clock : true ;", f"      capacitance : {IN_CAP_PF:.4f} ;"]
    elif direction == "input":
        body.append(f"      capacitance : {IN_CAP_PF:.4f} ;")
        body += constraint("setup_rising", SETUP_NS)
        body += constraint("hold_rising", HOLD_NS)
    else:
        body += [
            f"      max_capacitance : {OUT_MAX_CAP:.3f} ;",
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : rising_edge ;",
            "        timing_sense : non_unate ;",
            f'        cell_rise (scalar) {{ values ("{CLOCK_TO_OUT:.3f}") ; }}',
            f'        cell_fall (scalar) {{ values ("{CLOCK_TO_OUT:.3f}") ; }}',
            f'        rise_transition (scalar) {{ values ("{OUT_SLEW_NS:.3f}") ; }}',
            f'        fall_transition (scalar) {{ values ("{OUT_SLEW_NS:.3f}") ; }}',
            "      }",
        ]
    return body


def write_liberty(path, port_list, corner):
    volts, temperature = CORNERS[corner]
    widths = sorted({w for _, w, _ in port_list if w > 1})
    lines = [
        f"library (hist_chan_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, pf) ;",
        f"  nom_voltage : {volts} ;",
        f"  nom_temperature : {temperature} ;",
        "  nom_process : 1.0 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  default_max_transition : 0.5 ;",
    ]
    for w in widths:
        lines += [
            f"  type (bus_{w}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {w} ;",
            f"    bit_from : {w - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (hist_chan) {",
        f"    area : {WIDTH * HEIGHT:.2f} ;",
        "    is_macro_cell : true ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
        '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }',
    ]
    for name, width, direction in port_list:
        if width == 1:
            lines.append(f"    pin ({name}) {{")
            lines += [line[2:] for line in pin_body(name, direction)]
        else:
            lines.append(f"    bus ({name}) {{")
            lines.append(f"      bus_type : bus_{width} ;")
            lines += pin_body(name, direction)
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    port_list = ports(filter_taps(args.package))
    write_lef(args.out / "hist_chan.lef", port_list)
    for corner in CORNERS:
        write_liberty(args.out / f"hist_chan_{corner}.lib", port_list, corner)


if __name__ == "__main__":
    main()
