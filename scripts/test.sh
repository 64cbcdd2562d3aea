#!/usr/bin/env bash
# ============================================================================
# test.sh : model, vectors and bench on the RTL
# ============================================================================
# Usage: scripts/test.sh    (run from anywhere; prints one line per check and
# a closing count)

set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
out=build/test
mkdir -p "$out"

check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log in $out/$name.log)"
    tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
check model python3 model/tasu_model.py --self-test

# ----------------------------------------------------------------------------
# Committed vectors equal the generator's
# ----------------------------------------------------------------------------
rm -rf "$out/cases"
check vectors bash -c "python3 tests/gen_cases.py --out $out/cases && diff -r -q tests/cases $out/cases"

# ----------------------------------------------------------------------------
# Bench on the RTL, every run
# ----------------------------------------------------------------------------
for run in workload backtoback equal twoprim passlimit shorttiles starve reset empty credits blend random; do
  check "bench_$run" tools/sim_rtl.sh "$run"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
