#!/usr/bin/env bash
# ============================================================================
# eco_source.sh : patched copy of the sources for an ECO
# ============================================================================
# Usage: scripts/eco_source.sh NAME [--bench-only]
#   Copies rtl/, models/, model/, tb/, tests/ and designs/ to build/NAME/src
#   and applies eco/NAME_rtl.patch and eco/NAME_bench.patch there. With
#   --bench-only the copy is build/NAME/bench_only and takes the bench patch
#   alone, so it holds the released RTL. ECO_SOURCE_DIR names another
#   folder for the copy, so that tests never remove the one that make builds
#   from.

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 NAME [--bench-only]" >&2
  exit 2
}

name=${1:-}
[ -n "$name" ] || usage
case "$name" in
  */*|.*) usage ;;
esac
case "${2:-}" in
  --bench-only)
    dest=${ECO_SOURCE_DIR:-build/$name/bench_only}
    patches="eco/${name}_bench.patch"
    ;;
  "")
    dest=${ECO_SOURCE_DIR:-build/$name/src}
    patches="eco/${name}_rtl.patch eco/${name}_bench.patch"
    ;;
  *) usage ;;
esac

# A failed copy is removed, so that no later run takes it for a good one.
start=$(date +%s.%N)
fail() {
  rm -rf "$dest"
  printf 'FAIL eco_source %s %6.1f s  %s\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)" "$1"
  exit 1
}

for patch in $patches; do
  [ -f "$patch" ] || fail "$patch not found"
done

# ----------------------------------------------------------------------------
# Copy of the released sources
# ----------------------------------------------------------------------------
folders="rtl models model tb tests designs"
rm -rf "$dest"
mkdir -p "$dest"
cp -a $folders "$dest/"
find "$dest" -name __pycache__ -type d -prune -exec rm -rf {} +

# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------
# Fuzz is refused, and an offset hunk fails too, because either means that
# the patch was written against other sources than these.
for patch in $patches; do
  if ! applied=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$dest" < "$patch" 2>&1); then
    echo "$applied"
    fail "$patch does not apply to $dest"
  fi
  echo "$applied" | sed "s|^|  $patch: |"
  if grep -qi "offset\|fuzz\|reject\|reversed\|ignor\|garbage\|malformed" <<< "$applied"; then
    fail "$patch does not apply cleanly to $dest"
  fi
done
leftovers=$(find "$dest" -name '*.rej' -o -name '*.orig')
[ -z "$leftovers" ] || fail "patch left $leftovers"

# ----------------------------------------------------------------------------
# Vectors equal the patched generators'
# ----------------------------------------------------------------------------
# tests/cases holds what tests/gen_cases.py and tests/gen_min_normal.py write,
# and nothing else.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
for generator in gen_cases.py gen_min_normal.py; do
  python3 "$dest/tests/$generator" --out "$scratch/cases" >> "$scratch/generator.log" 2>&1 \
    || { cat "$scratch/generator.log"; fail "tests/$generator of $dest fails"; }
done
find "$dest" -name __pycache__ -type d -prune -exec rm -rf {} +
if ! differences=$(diff -r -q "$dest/tests/cases" "$scratch/cases" 2>&1); then
  echo "$differences" | sed "s|$scratch/cases|generator output|"
  fail "the vectors of $dest differ from what its generators write"
fi

printf 'PASS eco_source %s %6.1f s  %s, %s\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)" \
  "$dest" "$(echo $patches | wc -w) patch(es), vectors equal the generators'"
