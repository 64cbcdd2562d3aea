#!/usr/bin/env python3
# ============================================================================
# view_faults.py : copies of hand-off views with planted faults
# ============================================================================
# Usage: tests/view_faults.py lef|lib|gds IN OUT

import re
import sys


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def lef_faults(text):
    """Drops drn_last, puts tag_credit on M6 and moves frag_valid 80 nm up."""
    text, dropped = re.subn(r"^  PIN drn_last\n.*?^  END drn_last\n", "", text, flags=re.M | re.S)
    pin = re.search(r"^  PIN tag_credit\n.*?^  END tag_credit\n", text, re.M | re.S)
    layered = pin[0].replace("LAYER M4 ;", "LAYER M6 ;")
    text = text[:pin.start()] + layered + text[pin.end():]
    pin = re.search(r"^  PIN frag_valid\n.*?^  END frag_valid\n", text, re.M | re.S)
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                   lambda rect: f"RECT  {rect[1]} {float(rect[2]) + 0.08:.3f} {rect[3]} {float(rect[4]) + 0.08:.3f} ;",
                   pin[0])
    if not dropped or layered == pin[0] or moved == pin[0]:
        sys.exit("view_faults.py: the abstract lacks drn_last, tag_credit on M4 or frag_valid")
    return text[:pin.start()] + moved + text[pin.end():]


# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------
def shift_table(text, pin, group, table, offset):
    """Adds offset ps to the first table of the pin's first timing group of
    the given type that has no sdf_cond (its late times)."""
    start = text.index(f'pin("{pin}")')
    for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[start:], re.S):
        body = timing[1]
        if f"timing_type : {group};" not in body or "sdf_cond" in body:
            continue
        values = re.search(rf"{table}\(\w+\) \{{\s*values\((.*?)\);", body, re.S)
        shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number[0]) + offset:.2f}", values[1])
        begin = start + timing.start(1) + values.start(1)
        return text[:begin] + shifted + text[start + timing.start(1) + values.end(1):]
    sys.exit(f"view_faults.py: no {group} group with {table} on {pin}")


# Output and input that take the faults, by the view's cell
LIB_FAULT_PINS = {
    "tasu_top": ("drn_valid", "frag_valid"),
    "tasu_slice": ("pass_found", "frag_in_word[0]"),
}


def lib_faults(text):
    """Makes the output's clock-to-output 10 ps late and the input's setup
    3 ps long."""
    cell = re.search(r'cell \("(\w+)"\)', text)
    if not cell or cell[1] not in LIB_FAULT_PINS:
        sys.exit("view_faults.py: the view's cell is neither tasu_top nor tasu_slice")
    output, data_input = LIB_FAULT_PINS[cell[1]]
    text = shift_table(text, output, "rising_edge", "cell_rise", 10.0)
    return shift_table(text, data_input, "setup_rising", "rise_constraint", 3.0)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def gds_faults(source, target):
    """Deletes one scan flop of the top, and empties the tap cell and the
    cells of via VIA12."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.startswith("SDFH"):
            print(f"deleted {instance.cell.name} at {instance.trans.disp}")
            instance.delete()
            break
    emptied = [cell for cell in layout.each_cell()
               if cell.name == "TAPCELL_ASAP7_75t_R" or re.fullmatch(r"VIA_VIA12(\$\d+)?", cell.name)]
    if len(emptied) < 2:
        sys.exit("view_faults.py: the GDS lacks the tap cell or via VIA12")
    for cell in emptied:
        cell.clear_shapes()
        cell.clear_insts()
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "lib", "gds"):
        sys.exit("usage: view_faults.py lef|lib|gds IN OUT")
    kind, source, target = sys.argv[1:]
    if kind == "gds":
        gds_faults(source, target)
    else:
        with open(source) as file:
            text = file.read()
        text = lef_faults(text) if kind == "lef" else lib_faults(text)
        with open(target, "w") as file:
            file.write(text)
    print(f"{target}: {kind} faults planted")


if __name__ == "__main__":
    main()
