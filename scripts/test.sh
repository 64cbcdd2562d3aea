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
# Committed vectors equal their generators'
# ----------------------------------------------------------------------------
# tests/cases holds the files of two generators: tests/gen_cases.py writes the
# released runs and tests/gen_min_normal.py the own run minnormal. Each check
# compares the files that one generator writes with those of tests/cases, and
# vectors_complete fails on a file there that neither writes.
vectors_of() {
  local generator=$1 folder=$2 file status=0
  rm -rf "$folder"
  python3 "$generator" --out "$folder" > /dev/null || return 1
  for file in "$folder"/*; do
    cmp -s "$file" "tests/cases/${file##*/}" || { echo "tests/cases/${file##*/} differs from $generator's"; status=1; }
  done
  return $status
}

check vectors vectors_of tests/gen_cases.py "$out/cases"
check vectors_minnormal vectors_of tests/gen_min_normal.py "$out/min_normal_cases"
check vectors_complete bash -c "diff <(ls tests/cases) <(ls $out/cases $out/min_normal_cases | grep '\.hex\$' | sort)"

# ----------------------------------------------------------------------------
# Bench on the RTL, every run
# ----------------------------------------------------------------------------
runs="workload backtoback equal twoprim passlimit shorttiles starve reset empty credits blend random"
for run in $runs; do
  check "bench_$run" tools/sim_rtl.sh "$run"
done

# ----------------------------------------------------------------------------
# Own runs outside the bench's released list
# ----------------------------------------------------------------------------
# minnormal (tests/gen_min_normal.py): blends whose results end near 2^-14,
# the smallest normal FP16.
check bench_minnormal tools/sim_rtl.sh minnormal

# ----------------------------------------------------------------------------
# Planted RTL faults that the runs must catch
# ----------------------------------------------------------------------------
# Each fault changes one line, which must be found once, in a copy of the
# sources; the named run must end BENCH FAIL on a drained pixel that differs
# from the model's.
# fma_underflow_carried: the blend's multiply-add flushes to zero a sum that
# rounds up from below 2^-14 to the smallest normal, 2^-14.
plant_fault() {
  local name=$1 run=$2 file=$3 old=$4 new=$5
  local copy=$out/faults/$name/src
  local log=$out/faults/$name/bench/src/$run.log
  local expected="^BENCH FAIL $run cycle [0-9]+: tile [0-9]+ pixel [0-9]+: drn_rgba [0-9a-f]+, expected [0-9a-f]+\$"
  local status
  rm -rf "$out/faults/$name"
  mkdir -p "$copy" && cp -r rtl models tb tests designs "$copy/" > "$out/fault_$name.log" 2>&1 &&
    OLD=$old NEW=$new python3 -c 'import os, sys
path = sys.argv[1]
text = open(path).read()
old, new = os.environ["OLD"], os.environ["NEW"]
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} places hold {old!r}, expected 1")
open(path, "w").write(text.replace(old, new))' "$copy/$file" >> "$out/fault_$name.log" 2>&1 &&
    SOURCE_ROOT=$copy tools/sim_rtl.sh "$run" >> "$out/fault_$name.log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -qE -- "$expected" "$log" 2>/dev/null; then
    report "fault_$name" 0 " (test=$run fails at $(grep -m 1 -oE 'tile [0-9]+ pixel [0-9]+' "$log"))"
  else
    echo "status $status, expected 1 with a line of $log matching $expected" >> "$out/fault_$name.log"
    report "fault_$name" 1 "" "$out/fault_$name.log"
  fi
}

plant_fault fma_underflow_carried minnormal rtl/tasu_fp16_fma.sv \
  "assign underflow_carried = exponent_carried[7] || (exponent_carried == 8'd0);" \
  "assign underflow_carried = exponent_carried[7] || (exponent_carried == 8'd1);"

# ----------------------------------------------------------------------------
# Throughput of the sustained workload at two blend lanes and at one
# ----------------------------------------------------------------------------
# Specification section 11.2: frag_rate_pct and blend_rate_pct x 2 /
# BLEND_LANES at least 99. The one-lane run is a copy of the sources with
# BLEND_LANES = 1 in the package, as make LANES=1 builds it. The runner
# names each run's log on its result line.
workload_log=$(awk '$2 == "workload" { print $NF }' "$out/bench_workload.log")
check bench_workload_lanes2 python3 scripts/bench_rates.py 2 "${workload_log:-no log of test=workload}"
lanes1=$out/lanes1/src
rm -rf "$lanes1"
mkdir -p "$lanes1"
check lanes1_source bash -c "cp -r rtl models tb tests designs $lanes1/ &&
  sed -i -e 's/\(parameter int BLEND_LANES *= *\)[0-9]*/\11/' $lanes1/rtl/tasu_pkg.sv &&
  grep -q 'BLEND_LANES *= *1;' $lanes1/rtl/tasu_pkg.sv"
check bench_workload_lanes1 bash -c "SOURCE_ROOT=$lanes1 tools/sim_rtl.sh workload &&
  python3 scripts/bench_rates.py 1 $out/lanes1/bench/src/workload.log"

# ----------------------------------------------------------------------------
# Four-state reset of the top RTL, and its run on a lost reset
# ----------------------------------------------------------------------------
check reset_xcheck tools/reset_xcheck.sh
check reset_xcheck_broken tools/reset_xcheck.sh --broken

# ----------------------------------------------------------------------------
# eco1: patched copies, model and bench on the patched RTL
# ----------------------------------------------------------------------------
# The two copies are built side by side, each on one thread.
ECO_SOURCE_DIR=$out/eco1/src scripts/eco_source.sh eco1 > "$out/eco1_source.log" 2>&1 &
source_pid=$!
ECO_SOURCE_DIR=$out/eco1/bench_only scripts/eco_source.sh eco1 --bench-only > "$out/eco1_source_bench_only.log" 2>&1 &
bench_only_pid=$!
wait "$source_pid"
report eco1_source $? ""
wait "$bench_only_pid"
report eco1_source_bench_only $? ""

check eco1_model python3 $out/eco1/src/model/tasu_model.py --self-test --pass-limit-reset 16
for run in $runs resetlimit; do
  check "eco1_bench_$run" env SOURCE_ROOT=$out/eco1/src tools/sim_rtl.sh "$run"
done

# The new run must fail on the released RTL, where the limit after reset
# stops tile 0 at pass 8.
name=eco1_released_resetlimit
env SOURCE_ROOT=$out/eco1/bench_only tools/sim_rtl.sh resetlimit > "$out/$name.log" 2>&1
status=$?
expected='^BENCH FAIL resetlimit cycle [0-9]+: tile 0 pass 8: frag_pass_again 0, expected 1$'
if [ "$status" -eq 1 ] && grep -qE -- "$expected" "$out/$name.log"; then
  report "$name" 0 " (seen to fail at tile 0 pass 8)"
else
  echo "status $status, expected 1 with a line matching $expected" >> "$out/$name.log"
  report "$name" 1 ""
fi

summary
