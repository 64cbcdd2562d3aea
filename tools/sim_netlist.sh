#!/usr/bin/env bash
# ============================================================================
# sim_netlist.sh : one testbench run on the routed netlists in Poppy
# ============================================================================
# Usage: [SOURCE_ROOT=DIR] tools/sim_netlist.sh RUN TOP_DIR
#   RUN          a run of the testbench, with its vectors in tests/cases
#   TOP_DIR      folder of the top's routed netlist final.v, for example
#                build/top or build/eco1. The slices are SLICE_DIR/final.v.
#   SOURCE_ROOT  as in sim_rtl.sh, the copy whose testbench, package, array
#                model and vectors are run. The run works in
#                netlist_sim/NAME beside it (build/netlist_sim/NAME without
#                one), with NAME the last folder of TOP_DIR.
#   SLICE_DIR    folder of the slice's netlist, build/slice by default
#   PERIOD_NS    clock period of the run, 0.714 by default
#   SIM_NETLIST_OUT
#                folder of the run in place of netlist_sim/NAME

set -euo pipefail

cd "$(dirname "$0")/.."
project=$(pwd)
source tools/cell_models.sh

run=${1:-}
top_dir=${2:-}
if [ -z "$run" ] || [ -z "$top_dir" ] || [ $# -ne 2 ]; then
  echo "usage: [SOURCE_ROOT=DIR] $0 RUN TOP_DIR" >&2
  exit 2
fi
top_dir=${top_dir%/}

if [ -n "${SOURCE_ROOT:-}" ]; then
  root=${SOURCE_ROOT%/}
  out=$(dirname "$root")/netlist_sim/$(basename "$top_dir")
else
  root=.
  out=build/netlist_sim/$(basename "$top_dir")
fi
out=${SIM_NETLIST_OUT:-$out}
slice_dir=${SLICE_DIR:-build/slice}
case "$root" in
  /*) ;;
  *) root=$project/$root ;;
esac
case "$out" in
  /*) ;;
  *) out=$project/$out ;;
esac

threads=${THREADS:-4}
period_ns=${PERIOD_NS:-0.714}
log=$out/$run.log
mkdir -p "$out/netlists"
rm -f "$log"
start=$(date +%s.%N)

fail() {
  printf 'FAIL %-11s %6.1f s  %s\n' "$run" "$(echo "$(date +%s.%N) - $start" | bc)" "$1"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists and bench
# ----------------------------------------------------------------------------
# The flow may run again meanwhile, so the netlists are copied first and the
# run reads the copies.
[ -f "$top_dir/final.v" ] || fail "$top_dir/final.v not found"
[ -f "$slice_dir/final.v" ] || fail "$slice_dir/final.v not found"
for file in rtl/tasu_pkg.sv models/fakeregfile_128x64.sv tb/tasu_tb.sv "tests/cases/$run.run.hex"; do
  [ -f "$root/$file" ] || fail "$root/$file not found"
done
for level in top slice; do
  from=$top_dir/final.v
  [ "$level" = slice ] && from=$slice_dir/final.v
  cp -p "$from" "$out/netlists/$level.v"
  printf '%s  %s  %s\n' "$(md5sum < "$from" | cut -c1-32)" "$(date -r "$from" -u '+%Y-%m-%d %H:%M:%S')" "$from"
done > "$out/netlists/provenance.txt"
cat "$out/netlists/provenance.txt"

models=$(cell_models "$out/cells") || fail "kit cell models not found"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The testbench reads its vectors from tests/cases below the working folder.
sources="$models models/fakeregfile_128x64.sv rtl/tasu_pkg.sv $out/netlists/top.v $out/netlists/slice.v tb/tasu_tb.sv"
status=0
(cd "$root" && poppy sim -nospecify $sources --top tasu_tb --seed 1 --threads "$threads" --cache "$out/cache" \
   "+test=$run" "+period_ns=$period_ns") > "$log" 2>&1 || status=$?

seconds=$(echo "$(date +%s.%N) - $start" | bc)
if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
  printf 'PASS %-11s %6.1f s  %s\n' "$run" "$seconds" "${log#$project/}"
  exit 0
fi
printf 'FAIL %-11s %6.1f s  %s\n' "$run" "$seconds" "${log#$project/}"
grep -m 1 "^BENCH FAIL" "$log" || tail -n 5 "$log"
exit 1
