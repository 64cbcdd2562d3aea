#!/usr/bin/env python3
# ============================================================================
# array_views.py : slow and fast array views scaled from the typical one
# ============================================================================
"""Writes run-time timing views of the SRAM array at SS, TT and FF.

The kit gives the array at the typical corner only. Its delay, transition
and timing check tables are scaled by the corner ratios of two kit cells
(a buffer's propagation and a flip-flop's clock-to-output), taken over every
point of their tables. The slow view takes the largest ratio, on delays and
checks alike. The fast view takes the smallest ratio on delays and
transitions, and keeps the typical checks, since a smaller setup or hold
time would relax the checks that the fast corner decides.

    array_views.py --kit-lib DIR --array LIB --out DIR
"""

import argparse
import gzip
import os
import re
import sys

REFERENCE_CELLS = [
    ("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", "BUFx2_ASAP7_75t_R", "Y", "A"),
    ("asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_R", "QN", "CLK"),
]

CORNERS = {
    "TT": {"pick": None, "checks": True, "voltage": "0.7", "temperature": "25"},
    "SS": {"pick": max, "checks": True, "voltage": "0.63", "temperature": "100"},
    "FF": {"pick": min, "checks": False, "voltage": "0.77", "temperature": "0"},
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced group")


def table_values(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        raise ValueError(f"no {name} table")
    table = group_body(body, match.start())
    rows = re.search(r"values\s*\((.*?)\)", table, re.S).group(1)
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]


def delay_tables(path, cell, output, related):
    text = read_text(path)
    cell_at = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", text)
    if not cell_at:
        raise ValueError(f"{cell} not in {path}")
    cell_body = group_body(text, cell_at.start())
    pin_at = re.search(r"pin\s*\(\s*" + output + r"\s*\)", cell_body)
    pin_body = group_body(cell_body, pin_at.start())
    for timing in re.finditer(r"timing\s*\(\s*\)", pin_body):
        body = group_body(pin_body, timing.start())
        if re.search(r'related_pin\s*:\s*"?' + related + r'"?\s*;', body):
            return {name: table_values(body, name) for name in ("cell_rise", "cell_fall")}
    raise ValueError(f"no arc {related} to {output} of {cell}")


def ratios(kit_dir, corner):
    found = []
    for pattern, cell, output, related in REFERENCE_CELLS:
        typical = delay_tables(os.path.join(kit_dir, pattern.format(corner="TT")), cell, output, related)
        other = delay_tables(os.path.join(kit_dir, pattern.format(corner=corner)), cell, output, related)
        for name, rows in typical.items():
            for row, other_row in zip(rows, other[name]):
                for value, other_value in zip(row, other_row):
                    found.append((other_value / value, cell, name))
    return found


def scale_values(block, factor):
    def scale_row(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ", ".join(f"{number:.4f}" for number in numbers) + '"'

    def scale_table(match):
        return re.sub(r'"([^"]*)"', scale_row, match.group(0))

    return re.sub(r"values\s*\((.*?)\)", scale_table, block, flags=re.S)


def scale_view(text, corner, delay_factor, check_factor):
    out = []
    position = 0
    pattern = re.compile(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{")
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        factor = delay_factor if match.group(1).startswith(("cell", "rise_tr", "fall_tr")) else check_factor
        body = group_body(text, match.start())
        out.append(text[position:match.start()])
        out.append(match.group(0) + scale_values(body, factor) + "}")
        position = match.end() + len(body) + 1
    out.append(text[position:])
    scaled = "".join(out)

    settings = CORNERS[corner]
    scaled = re.sub(r"library\s*\(\s*(\w+)\s*\)", rf"library(\1_{corner})", scaled, count=1)
    scaled = re.sub(r"nom_voltage\s*:\s*[0-9.]+", f"nom_voltage : {settings['voltage']}", scaled)
    scaled = re.sub(r"nom_temperature\s*:\s*[0-9.]+", f"nom_temperature : {settings['temperature']}", scaled)
    scaled = re.sub(r"(operating_conditions\s*\([^)]*\)\s*\{[^}]*?voltage\s*:\s*)[0-9.]+",
                    rf"\g<1>{settings['voltage']}", scaled)
    scaled = re.sub(r"(operating_conditions\s*\([^)]*\)\s*\{[^}]*?temperature\s*:\s*)[0-9.]+",
                    rf"\g<1>{settings['temperature']}", scaled)
    header = (f"/* Generated by flow/array_views.py from the kit's typical view: delays and\n"
              f"   transitions x {delay_factor:.3f}, timing checks x {check_factor:.3f} ({corner}). */\n")
    return header + scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--array", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    typical = read_text(args.array)
    name = os.path.basename(args.array)[:-len(".lib")]
    os.makedirs(args.out, exist_ok=True)
    report = [f"{'corner':<7} {'delay':>7} {'check':>7}  set by"]
    for corner, settings in CORNERS.items():
        if settings["pick"]:
            found = ratios(args.kit_lib, corner)
            ratio, cell, table = settings["pick"](found)
        else:
            ratio = 1.0
        check = ratio if settings["checks"] else 1.0
        with open(os.path.join(args.out, f"{name}.{corner}.lib"), "w") as handle:
            handle.write(scale_view(typical, corner, ratio, check))
        if settings["pick"]:
            source = f"{cell} {table}, ratios {min(found)[0]:.3f} to {max(found)[0]:.3f}"
        else:
            source = "the kit's view"
        report.append(f"{corner:<7} {ratio:7.3f} {check:7.3f}  {source}")
    with open(os.path.join(args.out, f"{name}.factors.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
