#!/usr/bin/env python3
# ============================================================================
# bench_rates.py : throughput figures of a workload run against their targets
# ============================================================================
# Usage: scripts/bench_rates.py LANES LOG
#   LANES  the blend lanes that the run was built with, 1 or 2
#   LOG    the bench's log of test=workload
#
# Specification section 11.2 holds frag_rate_pct to at least 99, and
# blend_rate_pct x 2 / BLEND_LANES to at least 99. Prints one line an item,
# ending in MISS where a target is missed, and ends with status 0 when both
# are met, 1 when one is missed and 2 when the log can't be judged: a run
# that did not pass, or a figure that is missing or printed twice.

import re
import sys

TARGET_PCT = 99.0
NAMES = ("frag_rate_pct", "blend_rate_pct", "blend_lanes")


def cannot_check(reason):
    print(f"bench_rates: cannot check: {reason}")
    sys.exit(2)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("1", "2"):
        cannot_check("usage: bench_rates.py 1|2 LOG")
    lanes = int(sys.argv[1])
    try:
        with open(sys.argv[2]) as log:
            lines = log.read().splitlines()
    except OSError as error:
        cannot_check(str(error))

    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        cannot_check(f"{sys.argv[2]} does not end in BENCH PASS")
    if "INFO test workload," not in "\n".join(lines):
        cannot_check(f"{sys.argv[2]} is not a run of test=workload")

    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match and match.group(1) in NAMES:
            if match.group(1) in figures:
                cannot_check(f"FIGURE {match.group(1)} printed twice")
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                cannot_check(f"unparsed line: {line}")
    missing = [name for name in NAMES if name not in figures]
    if missing:
        cannot_check(f"no FIGURE {', '.join(missing)} in {sys.argv[2]}")
    if figures["blend_lanes"] != lanes:
        cannot_check(f"the run was built with {figures['blend_lanes']:.0f} blend lanes, not {lanes}")

    items = [
        ("frag_rate_pct", figures["frag_rate_pct"]),
        (f"blend_rate_pct x 2 / {lanes}", figures["blend_rate_pct"] * 2 / lanes),
    ]
    print(f"workload at {lanes} blend lane{'s' if lanes > 1 else ''}: {sys.argv[2]}")
    print(f"{'item':<28} {'measured':>9}   {'target':<14} result")
    missed = 0
    for item, value in items:
        met = value >= TARGET_PCT
        missed += not met
        print(f"{item:<28} {value:9.2f}   at least {TARGET_PCT:<5.0f} {'pass' if met else 'MISS'}")
    print(f"result: {'PASS' if not missed else 'FAIL'}, {missed} of {len(items)} items missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
