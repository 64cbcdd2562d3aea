#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : routed slack and router violations of one level
# ============================================================================
# Usage: scripts/flow_gate.py LEVEL [REPORTS]    (slice or top; the folder
# of the level's reports by default)
# Exit 1 on negative slack or a router violation, 2 when a report is missing
# or a line can't be read.

import re
import sys
from pathlib import Path

FIGURES = {
    "worst setup slack": "setup at SS",
    "setup TNS": "setup TNS at SS",
    "fast hold slack": "hold at FF",
    "slow hold slack": "hold at SS",
}


def cannot(text):
    print(f"cannot check: {text}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in ("slice", "top"):
        cannot("usage: flow_gate.py slice|top [REPORTS]")
    reports = Path(sys.argv[2]) if len(sys.argv) == 3 else Path("build") / sys.argv[1] / "reports"

    # Slack of the last stage
    summary = reports / "11_eco.summary.rpt"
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

    # Router violations
    violations = 0
    for name in ("10_droute.drc.rpt", "10_droute.check.rpt"):
        path = reports / name
        if not path.is_file():
            cannot(f"{path} is missing")
        text = path.read_text()
        count = len(re.findall(r"^\s*violation type:", text, re.M))
        if text.strip() and count == 0:
            cannot(f"{path} holds lines that are not violations")
        violations = max(violations, count)

    misses = 0
    for name, label in FIGURES.items():
        state = "MISS" if values[name] < 0 else "ok"
        misses += state == "MISS"
        print(f"{label:<24} {values[name]:10.1f} ps   {state}")
    state = "MISS" if violations else "ok"
    misses += violations > 0
    print(f"{'router violations':<24} {violations:10d}      {state}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
