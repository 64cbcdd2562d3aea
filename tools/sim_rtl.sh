#!/usr/bin/env bash
# ============================================================================
# sim_rtl.sh : runs the testbench on the RTL in Poppy
# ============================================================================
# Usage: tools/sim_rtl.sh [RUN ...]    (every run when none is named)

set -euo pipefail

cd "$(dirname "$0")/.."

runs="workload backtoback equal twoprim passlimit shorttiles starve reset empty credits blend random"
period_ns=0.714
threads=${THREADS:-4}
out=build/bench/poppy
mkdir -p "$out"

# the package goes first, then the design, the models and the testbench
sources="rtl/tasu_pkg.sv $(ls rtl/*.sv | grep -v '/tasu_pkg.sv$' | tr '\n' ' ') models/*.sv tb/*.sv"

status=0
for run in ${*:-$runs}; do
  log=$out/$run.log
  start=$(date +%s.%N)
  if poppy sim $sources --top tasu_tb --seed 1 --threads "$threads" --cache "$out/cache" \
       "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 \
     && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-4s %-11s %6.1f s  %s\n' "$result" "$run" "$seconds" "$log"
done
exit $status
