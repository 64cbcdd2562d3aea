#!/usr/bin/env bash
# ============================================================================
# test.sh : model, vectors, bench and reset checks of the RTL
# ============================================================================
# Usage: scripts/test.sh    (run from anywhere; prints one line per check and
# a closing count). The checks of the layout are in layout_checks.sh.

set -uo pipefail

cd "$(dirname "$0")/.."

out=build/test
source scripts/lib.sh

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

# ----------------------------------------------------------------------------
# Four-state reset of the top RTL, and its run on a lost reset
# ----------------------------------------------------------------------------
check reset_xcheck tools/reset_xcheck.sh
check reset_xcheck_broken tools/reset_xcheck.sh --broken

summary
