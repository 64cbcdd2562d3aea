#!/usr/bin/env python3
# ============================================================================
# check_views_lef.py : pins of a LEF abstract against the routed DEF
# ============================================================================
# Usage: scripts/check_views_lef.py LEF DEF
#
# Every pin of the DEF must stand in the abstract, and no other, with the
# same direction and use, and the same shapes on the same layers. Exit 0 when
# all hold, 1 on a miss, 2 when a file is missing or can't be read.

import re
import sys
from pathlib import Path


def cannot(text):
    print(f"cannot check: {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Pins of the one macro, and its size, in database units."""
    text = path.read_text()
    units = re.search(r"^\s*DATABASE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        cannot(f"{path} gives no database units")
    scale = int(units[1])
    macros = re.findall(r"^MACRO (\S+)\s*$", text, re.M)
    if len(macros) != 1:
        cannot(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", text, re.M)
    if not size:
        cannot(f"{path} gives no size")

    def dbu(value):
        return round(float(value) * scale)

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    cannot(f"{path}: pin {name} has a shape without a layer: {line.strip()}")
                x0, y0, x1, y1 = (dbu(value) for value in words[1:5])
                shapes.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[:1] == ["POLYGON"]:
                cannot(f"{path}: pin {name} has a polygon, which the check does not read")
        pins[name] = {"direction": direction[1] if direction else "INPUT",
                      "use": use[1] if use else "SIGNAL", "shapes": shapes}
    if not pins:
        cannot(f"{path} has no pins")
    return macros[0], (dbu(size[1]), dbu(size[2])), scale, pins


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# DEF orientations as (x, y) maps
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Pins of the design, its die and its units."""
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        cannot(f"{path} lacks its design name, units, die area or PINS section")

    pins = {}
    for entry in re.split(r"^\s*- ", section[2], flags=re.M)[1:]:
        words = entry.split()
        name = words[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        ports = re.split(r"\+ PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if not place or place[3] not in ORIENTATIONS:
                cannot(f"{path}: pin {name} has shapes without a placement")
            turn = ORIENTATIONS[place[3]]
            x, y = int(place[1]), int(place[2])
            for layer, *corners in layers:
                x0, y0 = turn(int(corners[0]), int(corners[1]))
                x1, y1 = turn(int(corners[2]), int(corners[3]))
                shapes.add((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
        if "+ POLYGON" in entry:
            cannot(f"{path}: pin {name} has a polygon, which the check does not read")
        pins[name] = {"direction": direction[1] if direction else "INPUT",
                      "use": use[1] if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section[1]):
        cannot(f"{path} lists {section[1]} pins and holds {len(pins)}")
    box = [int(value) for value in die.groups()]
    return design[1], int(units[1]), box, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
rows = []
misses = []


def figure(item, measured, target, held, details=()):
    rows.append((item, measured, target, "pass" if held else "MISS"))
    if not held:
        misses.append((item, list(details)))


def main():
    if len(sys.argv) != 3:
        cannot("usage: check_views_lef.py LEF DEF")
    lef_path, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (lef_path, def_path):
        if not path.is_file():
            cannot(f"{path} not found")
    macro, size, lef_units, lef_pins = read_lef(lef_path)
    design, def_units, die, def_pins = read_def(def_path)
    if lef_units != def_units:
        cannot(f"{lef_path} counts {lef_units} and {def_path} {def_units} units a micron")

    figure("macro name", macro, design, macro == design)
    die_size = (die[2] - die[0], die[3] - die[1])
    figure("macro size", f"{size[0] / lef_units:.3f} x {size[1] / lef_units:.3f}",
           f"{die_size[0] / def_units:.3f} x {die_size[1] / def_units:.3f}", size == die_size)

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    figure("pin names", f"{len(set(def_pins) & set(lef_pins))} of {len(def_pins)}", "all, no other",
           not missing and not extra,
           [f"{name} is missing from the abstract" for name in missing] +
           [f"{name} is not a pin of the DEF" for name in extra])

    # The abstract's origin is the die's lower left corner.
    common = sorted(set(def_pins) & set(lef_pins))
    kinds = [name for name in common
             if (lef_pins[name]["direction"], lef_pins[name]["use"]) != (def_pins[name]["direction"], def_pins[name]["use"])]
    figure("pin directions and uses", f"{len(common) - len(kinds)} of {len(common)}", "as in the DEF", not kinds,
           [f"{name}: {lef_pins[name]['direction']} {lef_pins[name]['use']} in the abstract, "
            f"{def_pins[name]['direction']} {def_pins[name]['use']} in the DEF" for name in kinds])

    def moved(shapes):
        return {(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in shapes}

    def layers(shapes):
        return sorted({shape[0] for shape in shapes})

    layered = [name for name in common if layers(lef_pins[name]["shapes"]) != layers(def_pins[name]["shapes"])]
    figure("pin layers", f"{len(common) - len(layered)} of {len(common)}", "as in the DEF", not layered,
           [f"{name}: {' '.join(layers(lef_pins[name]['shapes']))} in the abstract, "
            f"{' '.join(layers(def_pins[name]['shapes']))} in the DEF" for name in layered])

    def describe(shapes):
        first = sorted(shapes)[0] if shapes else None
        if first is None:
            return "no shape"
        layer, x0, y0, x1, y1 = first
        return f"{layer} ({x0 / def_units:.3f} {y0 / def_units:.3f}) ({x1 / def_units:.3f} {y1 / def_units:.3f})"

    placed = [name for name in common
              if name not in layered and lef_pins[name]["shapes"] != moved(def_pins[name]["shapes"])]
    figure("pin places", f"{len(common) - len(layered) - len(placed)} of {len(common) - len(layered)}",
           "same shapes as in the DEF", not placed,
           [f"{name}: {describe(lef_pins[name]['shapes'] - moved(def_pins[name]['shapes']))} in the abstract, "
            f"{describe(moved(def_pins[name]['shapes']) - lef_pins[name]['shapes'])} in the DEF" for name in placed])

    print(f"check_views_lef {lef_path} {def_path}")
    print(f"{'item':<32} {'measured':<22} {'target':<30} result")
    print("-" * 92)
    for row in rows:
        print(f"{row[0]:<32} {row[1]:<22} {row[2]:<30} {row[3]}")
    print("-" * 92)
    for item, details in misses:
        for line in details[:3]:
            print(f"  {item}: {line}")
        if len(details) > 3:
            print(f"  {item}: {len(details) - 3} more")
    if misses:
        print(f"result: FAIL, {len(misses)} of {len(rows)} items missed")
        sys.exit(1)
    print(f"result: PASS, {len(rows)} items")


if __name__ == "__main__":
    main()
