#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : the top's feed points in its sign-off configuration
# ============================================================================
# Usage: scripts/bump_sources.py [--update] [CONFIG [BUMPS]]
#   CONFIG  signoff/tasu_top.common.toml by default
#   BUMPS   build/top/reports/4_pdn.bumps.toml by default, as the top's power
#           grid stage writes it from the bump array and the M9 straps
#
# Without --update it compares the [power] sources of CONFIG with those of
# BUMPS: exit 0 when they are the same points, 1 when they differ, 2 when a
# file is missing or can't be read. With --update it writes the sources of
# BUMPS into CONFIG in place of its own, where [power] is the last table.

import sys
import tomllib
from pathlib import Path


def cannot(text):
    print(f"cannot check: {text}")
    sys.exit(2)


def read(path):
    if not path.is_file():
        cannot(f"{path} is missing")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        cannot(f"{path}: {error}")


def sources(data, path):
    power = data.get("power")
    if not isinstance(power, dict) or not isinstance(power.get("sources"), dict):
        cannot(f"{path} has no [power] sources")
    points = {}
    for net, listed in power["sources"].items():
        if not isinstance(listed, list) or not listed:
            cannot(f"{path}: sources.{net} is not a list of points")
        for point in listed:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                cannot(f"{path}: sources.{net} holds {point!r}, not [layer, x, y]")
        points[net] = sorted((point[0], round(point[1], 3), round(point[2], 3)) for point in listed)
    return points


def update(config, bumps):
    text = config.read_text()
    lines = text.splitlines(keepends=True)
    starts = [number for number, line in enumerate(lines) if line.strip() == "[power]"]
    if len(starts) != 1:
        cannot(f"{config} has {len(starts)} [power] tables, not one")
    start = starts[0]
    if any(line.lstrip().startswith("[") and not line.lstrip().startswith("[\"")
           for line in lines[start + 1:]):
        cannot(f"{config}: [power] is not its last table")
    body = [line for line in bumps.read_text().splitlines(keepends=True) if not line.startswith("#")]
    if not body or body[0].strip() != "[power]":
        cannot(f"{bumps} does not start with [power]")
    before = read(config)
    config.write_text("".join(lines[:start] + body))
    after = read(config)
    before.pop("power", None)
    kept = after.pop("power", None)
    if before != after or set(kept) != {"sources"}:
        config.write_text(text)
        cannot(f"writing {config} would change more than its sources; left as it was")


def main():
    arguments = sys.argv[1:]
    writing = "--update" in arguments
    arguments = [argument for argument in arguments if argument != "--update"]
    if len(arguments) > 2 or any(argument.startswith("-") for argument in arguments):
        cannot("usage: bump_sources.py [--update] [CONFIG [BUMPS]]")
    config = Path(arguments[0] if arguments else "signoff/tasu_top.common.toml")
    bumps = Path(arguments[1] if len(arguments) > 1 else "build/top/reports/4_pdn.bumps.toml")

    wanted = sources(read(bumps), bumps)
    if writing:
        update(config, bumps)
    given = sources(read(config), config)

    misses = 0
    for net in sorted(set(wanted) | set(given)):
        have = set(given.get(net, []))
        want = set(wanted.get(net, []))
        status = "pass" if have == want else "MISS"
        misses += status == "MISS"
        print(f"sources.{net:<6} {len(have):5d} points in {config.name}, {len(want):5d} from the grid"
              f"  {len(have - want):4d} not on it  {len(want - have):4d} missing  {status}")
    print(f"result: {'PASS' if not misses else 'FAIL'}, {misses} of {len(set(wanted) | set(given))} nets differ")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
