#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : routed slack and router violations of one level
# ============================================================================
# Usage: scripts/flow_gate.py LEVEL [REPORTS]    (slice, top, slice_1500,
# top_1500 or eco1; the folder of the level's reports by default)
# Exit 1 on negative slack, a router violation or, at the top, an array clock
# lead outside its bounds; 2 when a report is missing or a line can't be read.
# The levels are judged on the reports of their last stage: 11_eco of the
# flow, and 12_eco of the metal-only change eco1 on the released top.

import re
import sys
from pathlib import Path

FIGURES = {
    "worst setup slack": "setup at SS",
    "setup TNS": "setup TNS at SS",
    "fast hold slack": "hold at FF",
    "slow hold slack": "hold at SS",
}


# Bounds in ps of the lead of the top's arrays over their slice's registers
# (specification, sections 7 and 14): hold into the arrays at FF and SS, and
# the slice's array port budgets at SS, for each grade.
ARRAY_LEADS = {
    "top": {"fast": (30.0, None), "slow": (40.0, 90.0)},
    "top_1500": {"fast": (38.0, None), "slow": (70.0, 85.0)},
    "eco1": {"fast": (30.0, None), "slow": (40.0, 90.0)},
}
# Last stage of each level, and its build folder
LEVELS = {
    "slice": ("11_eco", "slice"),
    "top": ("11_eco", "top"),
    "slice_1500": ("11_eco", "slice_1500"),
    "top_1500": ("11_eco", "top_1500"),
    "eco1": ("12_eco", "eco1"),
}
ARRAY_BRANCHES = 16


def array_leads(reports, stage, wanted):
    """Lead of each array branch at one corner, from the stage's hierarchy
    report."""
    path = reports / f"{stage}.hierarchy.rpt"
    if not path.is_file():
        cannot(f"{path} is missing")
    corner = None
    table = False
    leads = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            table = False
            continue
        if words[0] == "corner":
            corner = words[1] if len(words) == 2 else cannot(f"unreadable line in {path}: {line}")
            table = False
        elif words == ["slice", "side", "arrays", "lead"]:
            table = True
        elif table and corner == wanted:
            if len(words) != 4 or words[1] not in ("north", "south"):
                cannot(f"unreadable line in {path}: {line}")
            try:
                leads[(words[0], words[1])] = float(words[3])
            except ValueError:
                cannot(f"unreadable line in {path}: {line}")
    if len(leads) != ARRAY_BRANCHES:
        cannot(f"{path} gives {len(leads)} array branches at the {wanted} corner, not {ARRAY_BRANCHES}")
    return leads


def cannot(text):
    print(f"cannot check: {text}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in LEVELS:
        cannot(f"usage: flow_gate.py {'|'.join(LEVELS)} [REPORTS]")
    stage, folder = LEVELS[sys.argv[1]]
    reports = Path(sys.argv[2]) if len(sys.argv) == 3 else Path("build") / folder / "reports"

    # Slack of the last stage
    summary = reports / f"{stage}.summary.rpt"
    if not summary.is_file():
        cannot(f"{summary} is missing")
    values = {}
    for line in summary.read_text().splitlines():
        for name in FIGURES:
            if line.startswith(name + " "):
                match = re.fullmatch(rf"{re.escape(name)}\s+(-?[0-9.]+) ps", line.strip())
                if not match:
                    cannot(f"unreadable line in {summary}: {line}")
                values[name] = float(match[1])
    missing = [name for name in FIGURES if name not in values]
    if missing:
        cannot(f"{summary} has no {', '.join(missing)}")

    # Router violations left on the final layout, after the ECO stage's
    # rounds on the markers of detailed routing, or after the change's
    # routing
    violations = 0
    for name in (f"{stage}.check.rpt",):
        path = reports / name
        if not path.is_file():
            cannot(f"{path} is missing")
        text = path.read_text()
        count = len(re.findall(r"^\s*violation type:", text, re.M))
        if text.strip() and count == 0:
            cannot(f"{path} holds lines that are not violations")
        violations = max(violations, count)

    # Array clock leads of the top, from the stage's clock report
    bounds = ARRAY_LEADS.get(sys.argv[1], {})
    leads = {corner: array_leads(reports, stage, corner) for corner in bounds}

    misses = 0
    for name, label in FIGURES.items():
        state = "MISS" if values[name] < 0 else "ok"
        misses += state == "MISS"
        print(f"{label:<24} {values[name]:10.1f} ps   {state}")
    state = "MISS" if violations else "ok"
    misses += violations > 0
    print(f"{'router violations':<24} {violations:10d}      {state}")
    for corner, branches in leads.items():
        label = {"fast": "FF", "slow": "SS"}[corner]
        least, most = bounds[corner]
        branch, lead = min(branches.items(), key=lambda item: item[1])
        state = "MISS" if lead < least else "ok"
        misses += state == "MISS"
        print(f"least of {len(branches)} array branches at {label}: {' '.join(branch)}, at least {least} ps")
        print(f"{'array lead at ' + label:<24} {lead:10.1f} ps   {state}")
        if most is not None:
            branch, lead = max(branches.items(), key=lambda item: item[1])
            state = "MISS" if lead > most else "ok"
            misses += state == "MISS"
            print(f"most of {len(branches)} array branches at {label}: {' '.join(branch)}, at most {most} ps")
            print(f"{'array lead at ' + label + ', most':<24} {lead:10.1f} ps   {state}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
