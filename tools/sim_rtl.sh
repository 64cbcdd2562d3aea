#!/usr/bin/env bash
# ============================================================================
# sim_rtl.sh : runs the testbench on the RTL in Poppy
# ============================================================================
# Usage: [SOURCE_ROOT=DIR] tools/sim_rtl.sh [RUN ...]
#   RUN          a run of the bench list in designs/tasu_top.json, every run
#                when none is named
#   SOURCE_ROOT  a copy with the project's layout of rtl/, models/, tb/,
#                tests/ and designs/, given from the project root (for
#                example build/eco1/src). Its logs go to bench/NAME beside
#                it, with NAME the copy's own folder name.

set -euo pipefail

cd "$(dirname "$0")/.."
project=$(pwd)

if [ -n "${SOURCE_ROOT:-}" ]; then
  root=${SOURCE_ROOT%/}
  [ -d "$root/rtl" ] && [ -d "$root/tb" ] || { echo "$0: $root holds no rtl/ and tb/" >&2; exit 2; }
  out=$(dirname "$root")/bench/$(basename "$root")
else
  root=.
  out=build/bench/poppy
fi
mkdir -p "$out"

runs=$(python3 -c 'import json, sys
plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
print(" ".join(word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")))' \
  "$root/designs/tasu_top.json")
[ -n "$runs" ] || { echo "$0: no runs in $root/designs/tasu_top.json" >&2; exit 2; }

period_ns=0.714
threads=${THREADS:-4}
case "$out" in
  /*) cache=$out/cache ;;
  *)  cache=$project/$out/cache ;;
esac

# The testbench reads its vectors from tests/cases below the working folder,
# so Poppy runs inside the source root.
cd "$root"
sources="rtl/tasu_pkg.sv $(ls rtl/*.sv | grep -v '/tasu_pkg.sv$' | tr '\n' ' ') models/*.sv tb/*.sv"
cd "$project"

status=0
for run in ${*:-$runs}; do
  log=$out/$run.log
  start=$(date +%s.%N)
  if (cd "$root" && poppy sim $sources --top tasu_tb --seed 1 --threads "$threads" \
        --cache "$cache" "+test=$run" "+period_ns=$period_ns") > "$log" 2>&1 \
     && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-4s %-11s %6.1f s  %s\n' "$result" "$run" "$seconds" "$log"
  if [ "$result" = FAIL ]; then
    grep -m 1 "^BENCH FAIL" "$log" || true
  fi
done
exit $status
