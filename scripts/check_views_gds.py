#!/usr/bin/env python3
# ============================================================================
# check_views_gds.py : merged GDS of a level against its DEF
# ============================================================================
# Usage: scripts/check_views_gds.py GDS DEF [CELL=DEF ...]
#
# Every component of the DEF must stand in the GDS's top cell as an instance
# of its master, at its place and in its orientation, and every via of its
# wiring must have a drawn cell. Each CELL=DEF pair holds a block's cell in
# the GDS to the block's own DEF in the same way. Every cell under the top
# must have a drawing, except the arrays, which the kit gives no layout and
# which are listed as expected empty. Exit 0 when all hold, 1 on a miss, 2
# when a file is missing or can't be read.

import collections
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent

# Masters without a layout in the kit
EXPECTED_EMPTY = {"fakeregfile_128x64"}

# DEF orientations as KLayout rotation and mirror codes
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}

# Words that follow a point in DEF wiring and are no via
WIRING_WORDS = {"NEW", "RECT", "MASK", "DO", "BY", "STEP", "VIRTUAL", "SHAPE", "STYLE"}


def cannot(text):
    print(f"cannot check: {text}")
    sys.exit(2)


def flow_settings(level, names):
    """Values of the flow's make variables for one level."""
    command = ["make", "-C", str(ROOT), "--no-print-directory", "-s", "--eval", 'show-%: ; @echo "$*=$($*)"',
               f"LEVEL={level}"] + [f"show-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        cannot(f"flow settings of {level}: {result.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if name not in settings]
    if missing:
        cannot(f"flow settings {' '.join(missing)} of {level} not found")
    return {name: settings[name].split() for name in names}


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Sizes of the macros and names of the vias, in database units."""
    sizes = {}
    vias = set()
    for path in paths:
        path = ROOT / path
        if not path.is_file():
            cannot(f"{path} not found")
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", match[2], re.M)
            origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+)\s*;", match[2], re.M)
            if not size:
                cannot(f"{path}: macro {match[1]} has no size")
            if origin and (float(origin[1]), float(origin[2])) != (0.0, 0.0):
                cannot(f"{path}: macro {match[1]} has an origin off its corner, which the check does not read")
            sizes[match[1]] = (round(float(size[1]) * 1000), round(float(size[2]) * 1000))
        vias.update(re.findall(r"^VIA (\S+)", text, re.M))
    return sizes, vias


def read_def(path):
    """Design name, placed components and the vias that the wiring uses."""
    if not path.is_file():
        cannot(f"{path} not found")
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and section):
        cannot(f"{path} lacks its design name, units or COMPONENTS section")
    if units[1] != "1000":
        cannot(f"{path} counts {units[1]} units a micron, the check reads 1000")

    components = []
    for entry in re.split(r"^\s*- ", section[2], flags=re.M)[1:]:
        words = entry.split()
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place[3] not in ORIENTATIONS:
            cannot(f"{path}: component {words[0]} is not placed")
        components.append((words[0], words[1], int(place[1]), int(place[2]), ORIENTATIONS[place[3]]))
    if len(components) != int(section[1]):
        cannot(f"{path} lists {section[1]} components and holds {len(components)}")

    defined = set(re.findall(r"^\s*- (\S+)", text[text.find("\nVIAS "):text.find("\nEND VIAS")], re.M)) \
        if "\nVIAS " in text else set()
    wiring = text[text.find("\nSPECIALNETS"):] if "\nSPECIALNETS" in text else text[text.find("\nNETS"):]
    used = set(re.findall(r"\)\s+([A-Za-z_][\w$\[\]]*)", wiring)) - WIRING_WORDS
    return design[1], components, defined, used


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
rows = []
misses = []


def figure(item, measured, target, held, details=()):
    rows.append((item, measured, target, "pass" if held else "MISS"))
    if not held:
        misses.append((item, list(details)))


def placements(cell):
    """Instances of a GDS cell as (master, x, y, orientation code)."""
    found = collections.Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        for trans in ([instance.trans] if not instance.is_regular_array() else
                      [instance.trans * db.Trans(instance.a * i + instance.b * j)
                       for i in range(instance.na) for j in range(instance.nb)]):
            code = trans.angle + (4 if trans.is_mirror() else 0)
            found[(name, trans.disp.x, trans.disp.y, code)] += 1
    return found


def expected_placements(components, sizes, scale):
    """DEF components as the GDS places them: the master's box, turned, with
    its lower left corner at the DEF's point, in units of the GDS."""
    expected = collections.Counter()
    unknown = set()
    for name, master, x, y, code in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        corner = db.Box(0, 0, width * scale, height * scale).transformed(db.Trans(code % 4, code >= 4, 0, 0)).p1
        expected[(master, x * scale - corner.x, y * scale - corner.y, code)] += 1
    if unknown:
        cannot(f"no LEF size for {' '.join(sorted(unknown)[:5])}")
    return expected


def check_cell(layout, cell, def_path, sizes, lef_vias):
    design, components, def_vias, used = read_def(def_path)
    label = cell.name
    figure(f"{label} name", cell.name, design, cell.name == design)

    # The DEF counts 1000 units a micron, and the GDS may count more.
    scale = 0.001 / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        cannot(f"GDS database unit {layout.dbu} um is no whole part of the DEF's")
    scale = round(scale)
    expected = expected_placements(components, sizes, scale)
    found = placements(cell)
    found_cells = collections.Counter()
    for key, count in found.items():
        if not key[0].startswith("VIA_"):
            found_cells[key] += count
    lost = expected - found_cells
    extra = found_cells - expected
    figure(f"{label} instances", f"{sum((expected & found_cells).values())} of {len(components)}",
           "each master at its place", not lost and not extra,
           [f"{master} at ({x * layout.dbu:.3f} {y * layout.dbu:.3f}) code {code} is not in the GDS"
            for master, x, y, code in sorted(lost)] +
           [f"{master} at ({x * layout.dbu:.3f} {y * layout.dbu:.3f}) code {code} is not in the DEF"
            for master, x, y, code in sorted(extra)])

    # A via whose definition the reader missed has no cell or an empty one.
    drawn = {}
    for other in layout.each_cell():
        match = re.fullmatch(r"VIA_(.+?)(\$\d+)?", other.name)
        if match:
            drawn[match[1]] = drawn.get(match[1], False) or not other.is_empty()
    wired = sorted(used)
    undefined = [name for name in wired if name not in def_vias and name not in lef_vias]
    bare = [name for name in wired if not drawn.get(name)]
    figure(f"{label} vias", f"{len(wired) - len(bare)} of {len(wired)}", "each with a drawn cell",
           not bare and not undefined,
           [f"{name} has no drawn cell" for name in bare] +
           [f"{name} is defined neither in the DEF nor in a LEF" for name in undefined])


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 2 or any("=" not in argument for argument in arguments[2:]):
        cannot("usage: check_views_gds.py GDS DEF [CELL=DEF ...]")
    gds_path, def_path = Path(arguments[0]), Path(arguments[1])
    blocks = [argument.split("=", 1) for argument in arguments[2:]]
    if not gds_path.is_file():
        cannot(f"{gds_path} not found")

    settings = flow_settings("top", ["TECH_LEF", "SC_LEF", "MACRO_LEFS"])
    sizes, lef_vias = read_lefs(settings["TECH_LEF"] + settings["SC_LEF"] + settings["MACRO_LEFS"])

    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        cannot(f"GDS {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot(f"{gds_path} has {len(tops)} top cells, not one")
    top = tops[0]

    check_cell(layout, top, def_path, sizes, lef_vias)
    for name, block_def in blocks:
        cell = layout.cell(name)
        if cell is None:
            figure(f"{name} instances", "no cell", "the block's layout", False, [f"{gds_path} has no cell {name}"])
            continue
        check_cell(layout, cell, Path(block_def), sizes, lef_vias)

    # Cells under the top, each with shapes or instances of its own
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.is_empty())
    unexpected = [name for name in empty if name not in EXPECTED_EMPTY]
    figure("cells with a drawing", f"{len(called) - len(empty)} of {len(called)}", "all but the arrays",
           not unexpected, [f"{name} is empty" for name in unexpected])
    counts = placements(top)
    for name in sorted(set(empty) & EXPECTED_EMPTY):
        instances = sum(count for key, count in counts.items() if key[0] == name)
        print(f"expected empty: {name}, {instances} instances in {top.name}, no layout in the kit")

    print(f"check_views_gds {gds_path} {def_path}")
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
