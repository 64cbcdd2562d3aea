#!/usr/bin/env python3
# ============================================================================
# layout_faults.py : copy of a DEF with planted layout faults
# ============================================================================
# Usage: tests/layout_faults.py FAULT[,FAULT...] IN_DEF OUT_DEF, with FAULT
# one of pin, scan, slvt and hold (a slice's DEF), and array and raise (the
# top's).

import re
import sys

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
PIN = "frag_out_word[5]"
M4_PITCH_UM = 0.048
ROW_UM = 0.27


def move_pin(text):
    """Moves one chain pin up by one M4 track, away from its partner."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step = round(M4_PITCH_UM * units)
    start = text.index(f"- {PIN} + NET")
    place = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)").search(text, start)
    moved = f"+ {place.group(1)} ( {place.group(2)} {int(place.group(3)) + step} )"
    return text[:place.start()] + moved + text[place.end():]


def open_scan(text):
    """Takes the first scan flop's SI pin off its net, which breaks a chain."""
    nets = text.index("\nNETS ")
    found = re.compile(r"\( \S+ SI \)").search(text, nets)
    return text[:found.start()] + text[found.end():]


def to_slvt(text):
    """Gives every RVT cell its SLVT twin."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    section = re.sub(r"(_ASAP7_75t_)R\b", r"\1SL", text[start:end])
    return text[:start] + section + text[end:]


def hold_names(text):
    """Names the port buffers as hold repair names its buffers."""
    return re.sub(r"\b(?:input|output)(\d+)\b", lambda match: f"hold{1000000 + int(match.group(1))}", text)


def flip_array(text):
    """Mirrors the first array about the x axis (FS, not R0 or MY)."""
    place = re.compile(r"(- \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)").search(text)
    return text[:place.start(2)] + "FS" + text[place.end(2):]


def raise_slice(text):
    """Raises u_slice3 by four rows, out of the slices' row."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step = round(4 * ROW_UM * units)
    place = re.compile(r"(- u_slice3 tasu_slice \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)").search(text)
    return text[:place.start(2)] + str(int(place.group(2)) + step) + text[place.end(2):]


FAULTS = {"pin": move_pin, "scan": open_scan, "slvt": to_slvt, "hold": hold_names,
          "array": flip_array, "raise": raise_slice}


def main():
    if len(sys.argv) != 4 or not all(fault in FAULTS for fault in sys.argv[1].split(",")):
        sys.exit(f"usage: layout_faults.py {'|'.join(FAULTS)}[,...] IN_DEF OUT_DEF")
    with open(sys.argv[2]) as source:
        text = source.read()
    for fault in sys.argv[1].split(","):
        text = FAULTS[fault](text)
    with open(sys.argv[3], "w") as target:
        target.write(text)
    print(f"{sys.argv[3]}: {sys.argv[1]} planted")


if __name__ == "__main__":
    main()
