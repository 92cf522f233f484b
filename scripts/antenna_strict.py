#!/usr/bin/env python3
# ===========================================================================
# antenna_strict.py : the kit's antenna rules on a GDS, counting no diode
#                     that only a higher metal joins
# ===========================================================================
# The kit's antenna deck counts a gate as protected once any contacted
# diffusion larger than 0.16 um2 lies on its net, at whatever metal the two
# meet, so it passes a net across a hardened partition's edge whose only
# diffusion is the driver's, joined above the metal being judged. This
# check writes a copy of the kit's deck, outside the repository, in which
# each metal step counts a diffusion only when it is joined at or below
# that step, runs it with KLayout, and fails on any item in its report.
#
# --cases runs it on three small layouts: a gate whose poly is joined by a
# long Metal1 wire with no diffusion on the net (must give Ant.b items),
# the same gate with a short stub (must give none), and the long wire with a
# diffusion joined to it only through Metal2 (must give Ant.b at Metal1).

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path


class CheckError(Exception):
    pass


def kit_deck_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not (path / "antenna.drc").is_file():
        raise CheckError(f"the kit's antenna deck is missing in {path}")
    return path


# (pattern, replacement) applied once to each line that matches, and the
# number of lines that each must change in the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(work):
    deck_dir = kit_deck_dir()
    lines = (deck_dir / "antenna.drc").read_text().splitlines(keepends=True)
    counts = [0] * len(EDITS)
    script_dir = 0
    out = []
    for line in lines:
        if re.match(r"^ *script_dir = ", line):
            line = f"script_dir = '{deck_dir}'\n"
            script_dir += 1
        for index, (pattern, replacement, _) in enumerate(EDITS):
            new = re.sub(pattern, lambda m: replacement, line, count=1)
            if new != line:
                counts[index] += 1
                line = new
        out.append(line)
    for (pattern, _, wanted), count in zip(EDITS, counts):
        if count != wanted:
            raise CheckError(f"the kit's antenna deck changed: '{pattern}' matched {count} lines, {wanted} expected")
    if script_dir != 1:
        raise CheckError(f"the kit's antenna deck changed: {script_dir} script_dir lines, 1 expected")
    deck = work / "antenna_strict.drc"
    deck.write_text("".join(out))
    return deck


def run_deck(deck, gds, top, work, timeout):
    # The deck takes the report's path from the input's folder unless it is
    # absolute
    if not gds.is_file():
        raise CheckError(f"{gds} is missing")
    gds, deck, work = gds.resolve(), deck.resolve(), work.resolve()
    report = work / f"{top}_antenna.lyrdb"
    log = work / f"{top}_antenna.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"klayout timed out after {timeout} s on {gds}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode} on {gds}, see {log}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report for {gds}, see {log}")
    try:
        tree = ET.parse(report)
    except ET.ParseError as error:
        raise CheckError(f"{report} cannot be read: {error}")
    items = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category")
        if category is None:
            raise CheckError(f"{report} has an item without a category")
        items[category.strip("'")] = items.get(category.strip("'"), 0) + 1
    return items, time.time() - start


def make_cases(work):
    import klayout.db as db
    cases = {}
    for name, wire_end in (("long_wire", 100.0), ("short_stub", 0.8), ("diffusion_above", 100.0)):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("antenna_case")

        def box(layer, x1, y1, x2, y2):
            cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

        box(1, 0.0, 0.0, 1.0, 1.0)            # Activ, no contact on it
        box(5, 0.435, -0.3, 0.565, 1.6)       # GatPoly across it: a 0.13 um2 gate
        box(5, 0.25, 1.5, 0.75, 2.0)          # poly pad on field
        box(6, 0.42, 1.67, 0.58, 1.83)        # Cont
        box(8, 0.2, 1.5, wire_end, 2.0)       # Metal1 to the end given
        if name == "diffusion_above":
            # A 1 um2 n diffusion joined to the wire only through Metal2
            box(1, 110.0, 0.0, 111.0, 1.0)    # Activ
            box(6, 110.42, 0.42, 110.58, 0.58)  # Cont
            box(8, 110.2, 0.2, 110.8, 0.8)    # Metal1 pad
            box(19, 110.41, 0.41, 110.59, 0.59)  # Via1
            box(19, 99.41, 1.66, 99.59, 1.84)    # Via1 on the wire's end
            box(10, 99.2, 0.2, 110.8, 2.0)    # Metal2 between them
        path = work / f"{name}.gds"
        layout.write(str(path))
        cases[name] = path
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", action="append", default=[], help="LEVEL=GDS, top cell LEVEL")
    parser.add_argument("--cases", action="store_true", help="the bad and good inputs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        deck = write_deck(work)
        if args.cases:
            cases = make_cases(work)
            for name in list(cases) + ["diffusion_above_kit"]:
                (work / name).mkdir(exist_ok=True)
            items, _ = run_deck(deck, cases["long_wire"], "antenna_case", work / "long_wire", args.timeout)
            print(f"long wire on a gate: {sum(items.values())} items {sorted(items)}")
            if not any(category.startswith("Ant.b") for category in items):
                raise CheckError("the long wire on a gate without diffusion gave no Ant.b item")
            items, _ = run_deck(deck, cases["short_stub"], "antenna_case", work / "short_stub", args.timeout)
            print(f"short stub on a gate: {sum(items.values())} items {sorted(items)}")
            if items:
                raise CheckError("the short stub gave antenna items")
            items, _ = run_deck(deck, cases["diffusion_above"], "antenna_case", work / "diffusion_above",
                                args.timeout)
            print(f"long wire with a diffusion joined through Metal2: {sum(items.values())} items {sorted(items)}")
            if "Ant.b_Metal1" not in items:
                raise CheckError("a diffusion joined only through Metal2 protected the Metal1 step")
            # The kit's own deck passes that layout, which is why this copy exists
            items, _ = run_deck(kit_deck_dir() / "antenna.drc", cases["diffusion_above"], "antenna_case",
                                work / "diffusion_above_kit", args.timeout)
            print(f"the same with the kit's deck: {sum(items.values())} items {sorted(items)}")
            if items:
                raise CheckError("the kit's deck flagged the diffusion joined through Metal2; this check's case is void")
            print("ANTENNA STRICT CASES PASS")
            return 0
        if not args.gds:
            raise CheckError("no GDS given")
        failed = False
        for entry in args.gds:
            level, _, gds = entry.partition("=")
            if not gds:
                raise CheckError(f"'{entry}' is not LEVEL=GDS")
            items, seconds = run_deck(deck, Path(gds), level, work, args.timeout)
            count = sum(items.values())
            detail = ", ".join(f"{category} {number}" for category, number in sorted(items.items()))
            print(f"{level}: {count} antenna items in {seconds:.0f} s{': ' + detail if detail else ''}")
            print(f"FIGURE antenna_strict_items_{level} {count}")
            failed |= count > 0
        if failed:
            print("ANTENNA STRICT FAIL")
            return 1
        print("ANTENNA STRICT PASS")
        return 0
    except CheckError as error:
        print(f"antenna_strict: ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
