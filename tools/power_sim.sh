#!/usr/bin/env bash
# ============================================================================
# power_sim.sh : workload activity of the final netlists in Poppy
# ============================================================================
# Usage: tools/power_sim.sh [--keep-netlists]
#   --keep-netlists  runs the copies already in build/power/netlists instead
#                    of copying build/LEVEL/final.{v,spef} again
#   TOP_DIR=DIR      copies the top from DIR instead of build/top
#   SLICE_DIR=DIR    copies the slice from DIR instead of build/slice
#   POWER_DIR=DIR    works in DIR instead of build/power
#   PERIOD_NS=NS     clock period of the runs, 0.714 by default

set -euo pipefail

cd "$(dirname "$0")/.."
source tools/cell_models.sh

keep=0
case "${1:-}" in
  --keep-netlists) keep=1 ;;
  "") ;;
  *) echo "usage: $0 [--keep-netlists]" >&2; exit 2 ;;
esac

threads=${THREADS:-4}
period_ns=${PERIOD_NS:-0.714}
out=${POWER_DIR:-build/power}
sim=$out/sim
activity=$out/activity
netlists=$out/netlists
mkdir -p "$sim" "$activity" "$netlists"
start=$(date +%s.%N)

# A failed run must leave no activity behind for the power check to read.
rm -f "$activity/load.saif" "$activity/idle.saif" "$activity/windows.txt"

fail() {
  printf 'FAIL power_sim %6.1f s  %s\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$1"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The flow may run again while this script runs, so the final files are
# copied first and everything below reads the copies.
declare -A level_dir=([top]=${TOP_DIR:-build/top} [slice]=${SLICE_DIR:-build/slice})
if [ "$keep" = 0 ]; then
  for level in top slice; do
    for file in final.v final.spef; do
      [ -f "${level_dir[$level]}/$file" ] || fail "${level_dir[$level]}/$file not found"
    done
    mkdir -p "$netlists/$level"
    cp -p "${level_dir[$level]}/final.v" "${level_dir[$level]}/final.spef" "$netlists/$level/"
  done
fi
for file in top/final.v top/final.spef slice/final.v slice/final.spef; do
  [ -f "$netlists/$file" ] || fail "$netlists/$file not found"
done
(
  cd "$netlists"
  for file in top/final.v top/final.spef slice/final.v slice/final.spef; do
    printf '%s  %s  %s\n' "$(md5sum < "$file" | cut -c1-32)" "$(date -r "$file" -u '+%Y-%m-%d %H:%M:%S')" "$file"
  done
) > "$netlists/provenance.txt"
cat "$netlists/provenance.txt"

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
models=$(cell_models "$sim/cells") || fail "kit cell models not found"

# ----------------------------------------------------------------------------
# Window bounds from the RTL
# ----------------------------------------------------------------------------
# The netlists run cycle for cycle with the RTL, so the RTL run gives the
# bounds of both windows before the netlist runs start. The netlist runs
# print them again, and they must agree.
rtl="rtl/tasu_pkg.sv $(ls rtl/*.sv | grep -v '/tasu_pkg.sv$' | tr '\n' ' ') models/*.sv"
poppy sim $rtl tb/tasu_tb.sv --top tasu_tb --seed 1 --threads "$threads" --cache "$sim/cache_rtl" \
  +test=workload +period_ns=$period_ns > "$sim/rtl.log" 2>&1 || fail "the workload fails on the RTL, see $sim/rtl.log"
[ "$(tail -n 1 "$sim/rtl.log")" = "BENCH PASS" ] || fail "the workload does not pass on the RTL, see $sim/rtl.log"

bound() {
  sed -n "s/^FIGURE $2 \([0-9.]*\)$/\1/p" "$1"
}
windows="load_start_ns load_end_ns idle_start_ns idle_end_ns"
declare -A rtl_bound
for name in $windows; do
  rtl_bound[$name]=$(bound "$sim/rtl.log" "$name")
  [ -n "${rtl_bound[$name]}" ] || fail "no FIGURE $name in $sim/rtl.log"
done
picoseconds() {
  printf '%.0f' "$(echo "$1 * 1000" | bc)"
}

# ----------------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------------
# The idle run is the whole checked workload, with activity written from the
# idle window's start to the end of the run. The load run is the same
# workload stopped at the end of the load window by -timeout, which ends the
# simulator with status 1 and no closing line of the bench.
netlist_sources="$models models/fakeregfile_128x64.sv rtl/tasu_pkg.sv $netlists/top/final.v $netlists/slice/final.v tb/tasu_tb.sv"
run_threads=$(( threads / 2 > 0 ? threads / 2 : 1 ))

poppy sim -nospecify $netlist_sources --top tasu_tb --seed 1 --threads "$run_threads" --cache "$sim/cache_idle" \
  +test=workload +period_ns=$period_ns \
  --activity "$sim/idle.nets.saif" --activity-from "$(picoseconds "${rtl_bound[idle_start_ns]}")" \
  > "$sim/idle.log" 2>&1 &
idle_pid=$!

poppy sim -nospecify $netlist_sources --top tasu_tb --seed 1 --threads "$run_threads" --cache "$sim/cache_load" \
  +test=workload +period_ns=$period_ns \
  --activity "$sim/load.nets.saif" --activity-from "$(picoseconds "${rtl_bound[load_start_ns]}")" \
  -timeout "$(picoseconds "${rtl_bound[load_end_ns]}")" \
  > "$sim/load.log" 2>&1 &
load_pid=$!

idle_status=0
wait "$idle_pid" || idle_status=$?
load_status=0
wait "$load_pid" || load_status=$?

if [ "$idle_status" != 0 ] || [ "$(tail -n 1 "$sim/idle.log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$sim/idle.log"; then
  grep -h "BENCH FAIL" "$sim/idle.log" | head -3 || true
  fail "the workload does not pass on the netlists, see $sim/idle.log"
fi
for name in $windows; do
  [ "$(bound "$sim/idle.log" "$name")" = "${rtl_bound[$name]}" ] \
    || fail "$name on the netlists differs from the RTL's ${rtl_bound[$name]}"
done
if [ "$load_status" != 1 ] || grep -q "BENCH FAIL\|BENCH PASS\|error:" "$sim/load.log"; then
  tail -n 5 "$sim/load.log"
  fail "the load run did not stop at the end of its window (status $load_status), see $sim/load.log"
fi

# ----------------------------------------------------------------------------
# Activity on cell pins
# ----------------------------------------------------------------------------
# Poppy writes activity for the nets of each netlist module and none for the
# pins of the kit's cells, which the timer needs.
for window in load idle; do
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$sim/$window.nets.saif")
  expected=$(( $(picoseconds "${rtl_bound[${window}_end_ns]}") - $(picoseconds "${rtl_bound[${window}_start_ns]}") ))
  [ "$duration" = "$expected" ] || fail "the $window activity lasts ${duration:-no} ps, the window $expected ps"
  python3 scripts/saif_pins.py --scope tasu_tb/dut --top tasu_top --out "$activity/$window.saif" \
    "$sim/$window.nets.saif" "$netlists/top/final.v" "$netlists/slice/final.v" \
    || fail "the $window activity could not be moved to cell pins"
done

{
  for name in $windows; do
    echo "FIGURE $name ${rtl_bound[$name]}"
  done
  grep -h "^INFO \(load\|idle\) window" "$sim/idle.log"
} > "$activity/windows.txt"
cat "$activity/windows.txt"

printf 'PASS power_sim %6.1f s  %s\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$activity/load.saif $activity/idle.saif"
