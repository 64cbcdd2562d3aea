#!/usr/bin/env python3
# ============================================================================
# plant.py : deliberate faults in a copy of the built levels
# ============================================================================
# Usage: tests/faults/plant.py FAULT    (from the root of a throw-away copy)
#
# Each fault rewrites one built file in place of the original. Run it only in
# a copy of the project and its build, as the sign-off's fault runs make.

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import layout_faults  # noqa: E402


class NotPlanted(Exception):
    pass


def find(pattern, text, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise NotPlanted(f"nothing matches {pattern!r}")
    return match


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
INSTANCE = r"^ *({cell}\w*) +(\S+) +\(([^;]*?)\);"


def tie_scan_enable(text):
    """Holds the scan enable of the first scan flop low, so that it captures
    its D input instead of shifting."""
    flop = find(INSTANCE.format(cell="SDFH"), text, re.M | re.S)
    pin = find(r"\.SE\([^)]*\)", flop.group(3))
    start = flop.start(3) + pin.start()
    return text[:start] + ".SE(1'b0)" + text[flop.start(3) + pin.end():]


def swap_and_or_inputs(text):
    """Swaps the A1 and B inputs of the first AO21, which turns A1 & A2 | B
    into B & A2 | A1."""
    gate = find(INSTANCE.format(cell="AO21x"), text, re.M | re.S)
    pins = gate.group(3)
    first = find(r"\.A1\(([^)]*)\)", pins)
    second = find(r"\.B\(([^)]*)\)", pins)
    swapped = (pins[:first.start(1)] + second.group(1) + pins[first.end(1):second.start(1)]
               + first.group(1) + pins[second.end(1):])
    return text[:gate.start(3)] + swapped + text[gate.end(3):]


def invert_port(port):
    """Puts an inverter in place of the buffer that drives the output port."""
    def edit(text):
        buffer = find(rf"(?ms)^ *(BUF\w+) +\S+ +\([^;]*?\.Y\({re.escape(port)}\)\);", text)
        return text[:buffer.start(1)] + "INVx2_ASAP7_75t_R" + text[buffer.end(1):]
    return edit


def low_vt_to_regular(text):
    """Gives every LVT and SLVT cell its RVT twin, which slows the level."""
    text, count = re.subn(r"(?m)^( *\w+_ASAP7_75t_)(?:L|SL)( )", r"\1R\2", text)
    if not count:
        raise NotPlanted("no LVT or SLVT cell")
    return text


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The branch resistance stands for a via left out on a clock wire, which
# clocks everything behind it late by some hundreds of ps.
CLOCK_BRANCH_OHMS = 100000.0


def spef_index(text, name):
    return find(rf"(?m)^(\*\d+) {re.escape(name)}$", text).group(1)


def late_slice_clock(text):
    """Gives the clock wire into u_slice4 a branch of 100 kohm."""
    pin = re.escape(spef_index(text, "u_slice4") + ":clk")
    branch = find(rf"(?m)^(\d+ (?:\S+ {pin}|{pin} \S+) )(\S+)$", text)
    return text[:branch.start(2)] + f"{CLOCK_BRANCH_OHMS:g}" + text[branch.end(2):]


def late_leaf_clock(text):
    """Gives the first wire of the slice's first leaf clock net 100 kohm, so
    that the registers behind it capture late."""
    net = find(rf"(?m)^\*D_NET {re.escape(spef_index(text, 'clknet_leaf_0_clk'))} ", text)
    wire = find(r"(?m)^\*RES\n\d+ \S+ \S+ (\S+)$", text[net.end():])
    start = net.end() + wire.start(1)
    return text[:start] + f"{CLOCK_BRANCH_OHMS:g}" + text[net.end() + wire.end(1):]


def drop_driven_net(text, driver_named, what):
    """Removes the parasitics of the first net that a kit cell whose name
    passes driver_named drives into a load, which leaves the net ideal."""
    names = dict(re.findall(r"(?m)^(\*\d+) (\S+)$", text[:text.index("\n*D_NET")]))
    for net in re.finditer(r"(?ms)^\*D_NET .*?^\*END\n\n?", text):
        driver = re.search(r"(?m)^\*I (\*\d+):\w+ O \*D \w+_ASAP7_75t_", net.group())
        if (driver and driver_named(names.get(driver.group(1), ""))
                and re.search(r"(?m)^\*I \S+ I ", net.group())):
            return text[:net.start()] + text[net.end():]
    raise NotPlanted(f"no net from {what} to a load")


def drop_loaded_net(text):
    """Drops the net of a plainly named kit cell. Drivers with escaped names
    have a fault of their own."""
    return drop_driven_net(text, lambda name: re.fullmatch(r"\w+", name), "a plainly named kit cell")


def drop_escaped_net(text):
    """Drops the net of a kit cell with an escaped, indexed name (a register
    such as u_x.y[3]$_DFF_P_)."""
    return drop_driven_net(text, lambda name: "\\[" in name, "a kit cell with an escaped name")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def flip_array(text):
    """Mirrors the first array about its x axis (MX), which the plan
    does not allow."""
    array = find(r"(?m)^ *- \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (\w+) ;", text)
    return text[:array.start(1)] + "FS" + text[array.end(1):]


def raise_slice(text):
    """Moves u_slice4 up by one M4 track, off its neighbours' pins."""
    units = int(find(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step = round(layout_faults.M4_PITCH_UM * units)
    place = find(r"(?m)^ *- u_slice4 tasu_slice \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text)
    return text[:place.start(1)] + str(int(place.group(1)) + step) + text[place.end(1):]


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def negative_setup(text):
    line = find(r"(?m)^worst setup slack +-?[0-9.]+ ps$", text)
    return text[:line.start()] + "worst setup slack        -5.0 ps" + text[line.end():]


def router_violation(text):
    return text + ("violation type: Short\n"
                   "\tsrcs: net:planted net:planted_too\n"
                   "\tbbox = (10.0000, 10.0000) - (10.0240, 10.0320) on Layer M3\n")


def short_array_lead(text):
    """Cuts the lead of the u_slice3 north array branch at FF to 20 ps."""
    fast = find(r"(?m)^corner +fast$", text)
    row = find(r"(?m)^(u_slice3 +north +[0-9.]+ +)([0-9.]+)$", text[fast.end():])
    return text[:fast.end() + row.start(2)] + "20.0" + text[fast.end() + row.end(2):]


def move_bump(text):
    """Moves the first VSS feed point 1 um east."""
    net = find(r"(?m)^sources\.VSS = \[\n", text)
    point = find(r'(?m)^  \["M9", (-?[0-9.]+), ', text[net.end():])
    start = net.end() + point.start(1)
    moved = f"{float(point.group(1)) + 1.0:.3f}"
    return text[:start] + moved + text[net.end() + point.end(1):]


def busy_idle(text):
    """Takes the load window's activity for the idle window's, as if no
    clock gate closed when the unit went idle."""
    return Path("build/power/activity/load.saif").read_text()


def slvt_array_register(text):
    """Gives the first register of the peel's best-key select, which drives
    write data of the kd arrays, its SLVT twin."""
    flop = find(r"(?m)^(\s*- u_peel\.select_best\S* )(SDFH\w+_ASAP7_75t_)(R|L) ", text)
    return text[:flop.start(3)] + "SL" + text[flop.end(3):]


def released_top(text):
    """Takes the released top's netlist for the changed one, as if the
    change had not been made."""
    return Path("build/top/final.v").read_text()


# ----------------------------------------------------------------------------
# Faults by name
# ----------------------------------------------------------------------------
FAULTS = {
    "slice_scan_enable":           ("build/slice/final.v", tie_scan_enable),
    "slice_gate_inputs":           ("build/slice/final.v", swap_and_or_inputs),
    "slice_drain_inverted":        ("build/slice/final.v", invert_port("drn_out_word[0]")),
    "slice_slow_cells":            ("build/slice/final.v", low_vt_to_regular),
    "slice_late_leaf":             ("build/slice/final.spef", late_leaf_clock),
    "slice_chain_pin":             ("build/slice/7_detail.def", layout_faults.move_pin),
    "slice_chain_open":            ("build/slice/7_detail.def", layout_faults.open_scan),
    "slice_slvt":                  ("build/slice/final.def", layout_faults.to_slvt),
    "slice_hold_names":            ("build/slice/final.def", layout_faults.hold_names),
    "slice_setup":                 ("build/slice/reports/11_eco.summary.rpt", negative_setup),
    "slice_router":                ("build/slice/reports/11_eco.check.rpt", router_violation),
    "top_scan_enable":             ("build/top/final.v", tie_scan_enable),
    "top_gate_inputs":             ("build/top/final.v", swap_and_or_inputs),
    "top_drain_inverted":          ("build/top/final.v", invert_port("drn_rgba[0]")),
    "top_array_flipped":           ("build/top/7_detail.def", flip_array),
    "top_slice_raised":            ("build/top/final.def", raise_slice),
    "top_slvt":                    ("build/top/final.def", layout_faults.to_slvt),
    "top_array_lead":              ("build/top/reports/11_eco.hierarchy.rpt", short_array_lead),
    "top_bump_moved":              ("build/top/reports/4_pdn.bumps.toml", move_bump),
    "late_slice_clock":            ("build/top/final.spef", late_slice_clock),
    "top_net_unextracted":         ("build/top/final.spef", drop_loaded_net),
    "top_escaped_net_unextracted": ("build/top/final.spef", drop_escaped_net),
    "idle_as_load":                ("build/power/activity/idle.saif", busy_idle),
    "eco1_scan_enable":            ("build/eco1/final.v", tie_scan_enable),
    "eco1_released_top":           ("build/eco1/final.v", released_top),
    "eco1_late_slice_clock":       ("build/eco1/final.spef", late_slice_clock),
    "eco1_net_unextracted":        ("build/eco1/final.spef", drop_loaded_net),
    "eco1_slice_raised":           ("build/eco1/final.def", raise_slice),
    "eco1_slvt":                   ("build/eco1/final.def", layout_faults.to_slvt),
    "slice_1500_scan_enable":      ("build/slice_1500/final.v", tie_scan_enable),
    "top_1500_scan_enable":        ("build/top_1500/final.v", tie_scan_enable),
    "top_1500_late_slice_clock":   ("build/top_1500/final.spef", late_slice_clock),
    "top_1500_net_unextracted":    ("build/top_1500/final.spef", drop_loaded_net),
    "top_1500_slice_raised":       ("build/top_1500/final.def", raise_slice),
    "top_1500_slvt":               ("build/top_1500/final.def", layout_faults.to_slvt),
    "top_1500_array_lead":         ("build/top_1500/reports/11_eco.hierarchy.rpt", short_array_lead),
    "slice_1500_gate_inputs":      ("build/slice_1500/final.v", swap_and_or_inputs),
    "slice_1500_drain_inverted":   ("build/slice_1500/final.v", invert_port("drn_out_word[0]")),
    "slice_1500_slvt":             ("build/slice_1500/final.def", layout_faults.to_slvt),
    "slice_1500_hold_names":       ("build/slice_1500/final.def", layout_faults.hold_names),
    "slice_1500_array_slvt":       ("build/slice_1500/final.def", slvt_array_register),
    "slice_1500_setup":            ("build/slice_1500/reports/11_eco.summary.rpt", negative_setup),
    "slice_1500_router":           ("build/slice_1500/reports/11_eco.check.rpt", router_violation),
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
        sys.exit("usage: plant.py FAULT, FAULT one of\n  " + "\n  ".join(FAULTS))
    name = sys.argv[1]
    target, edit = FAULTS[name]
    target = Path(target)
    if not target.is_file():
        sys.exit(f"{name}: {target} is missing")
    text = target.read_text()
    try:
        changed = edit(text)
    except (NotPlanted, OSError) as error:
        sys.exit(f"{name}: not planted in {target}, {error}")
    if changed == text:
        sys.exit(f"{name}: {target} is unchanged")

    # A new file takes the old one's place, so that a file linked from the
    # real build is never written through.
    written = target.with_name(target.name + ".planted")
    written.write_text(changed)
    os.replace(written, target)
    print(f"{name}: planted in {target}")


if __name__ == "__main__":
    main()
