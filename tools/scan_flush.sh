#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : scan chain flush of a level's netlist in Poppy
# ============================================================================
# Usage: tools/scan_flush.sh slice|top [--broken]
#   --broken  flushes a copy of the netlist in which one SI pin skips a flop,
#             and passes only if the bench fails on it
#   TOP_DIR=DIR         takes the top from DIR instead of build/top
#   SLICE_DIR=DIR       takes the slice, and the top's abstract of it, from
#                       DIR instead of build/slice
#   SCAN_FLUSH_OUT=DIR  writes the run into DIR instead of build/verif/...

set -euo pipefail

cd "$(dirname "$0")/.."
source tools/cell_models.sh

level=${1:-}
broken=0
case "$level" in
  slice|top) ;;
  *) echo "usage: $0 slice|top [--broken]" >&2; exit 2 ;;
esac
case "${2:-}" in
  --broken) broken=1 ;;
  "") ;;
  *) echo "usage: $0 slice|top [--broken]" >&2; exit 2 ;;
esac

threads=${THREADS:-4}
name=scan_flush_$level
[ "$broken" = 1 ] && name=${name}_broken
top_dir=${TOP_DIR:-build/top}
slice_dir=${SLICE_DIR:-build/slice}
out=${SCAN_FLUSH_OUT:-build/verif/scan_flush/$level}
mkdir -p "$out"
start=$(date +%s.%N)

fail() {
  printf 'FAIL %s %6.1f s  %s\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)" "$1"
  exit 1
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
platform=$FLOW_HOME/platforms/asap7

models=$(cell_models "$out/cells") || fail "kit cell models not found"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The final netlist of a level, or else one written from its newest DEF with
# stitched chains.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeregfile_128x64.lef"
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done

netlist_of() {
  local of=$1
  local dir=$2
  local work=$3
  if [ -f "$dir/final.v" ]; then
    echo "$dir/final.v"
    return 0
  fi
  local stage
  for stage in 10_droute 9_groute 8_cts 7_detail 6_repair 5_place; do
    if [ -f "$dir/$stage.def" ]; then
      local written=$work/$stage.v
      mkdir -p "$work"
      if [ ! -f "$written" ] || [ "$dir/$stage.def" -nt "$written" ]; then
        local extra=""
        [ "$of" = top ] && extra=$slice_dir/views/tasu_slice.lef
        NETLIST_LEFS="$lefs $extra" NETLIST_DEF="$dir/$stage.def" NETLIST_OUT="$written" \
          openroad -no_splash -threads "$threads" -exit scripts/scan_netlist.tcl \
          > "$work/$stage.netlist.log" 2>&1 || return 1
      fi
      echo "$written"
      return 0
    fi
  done
  return 1
}

level_dir=$slice_dir
[ "$level" = top ] && level_dir=$top_dir
netlist=$(netlist_of "$level" "$level_dir" "$out") \
  || fail "no netlist of the $level with stitched chains ($level_dir/final.v or a DEF from 5_place on)"
netlists=$netlist
if [ "$level" = top ]; then
  # A netlist written for another slice than the released one stays in this
  # run's folder.
  slice_work=build/verif/scan_flush/slice
  [ "$slice_dir" = build/slice ] || slice_work=$out/slice
  slice_netlist=$(netlist_of slice "$slice_dir" "$slice_work") || fail "no netlist of the slice"
  netlists="$netlist $slice_netlist"
  models="$models models/fakeregfile_128x64.sv"
fi
echo "netlist $netlists"

# ----------------------------------------------------------------------------
# Chains and wrapper
# ----------------------------------------------------------------------------
broken_option=""
[ "$broken" = 1 ] && broken_option="--broken $out/broken.v"
python3 scripts/scan_chains.py --top "tasu_$level" --out "$out" $broken_option $netlists \
  | tee "$out/chains.log" || fail "the chains do not trace, see $out/chains.log"

simulated=$netlists
[ "$broken" = 1 ] && simulated=$(echo "$netlists" | sed "s#^$netlist#$out/broken.v#")

# ----------------------------------------------------------------------------
# Flush
# ----------------------------------------------------------------------------
# The cells run without their timing, so the run is cycle based.
log=$out/${name}.log
status=0
poppy sim -nospecify $models $simulated "$out/scan_flush_dut.sv" tests/scan_flush_tb.sv \
  --top scan_flush_tb --seed 1 --threads "$threads" --cache "$out/cache" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -h "^INFO" "$log" || true

passed=0
if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  passed=1
fi

if [ "$broken" = 0 ]; then
  if [ "$passed" = 1 ]; then
    printf 'PASS %s %6.1f s  %s\n' "$name" "$seconds" "$log"
    exit 0
  fi
  grep -h "BENCH FAIL" "$log" | head -5 || tail -n 5 "$log"
  printf 'FAIL %s %6.1f s  %s\n' "$name" "$seconds" "$log"
  exit 1
fi

# The broken copy must fail at scan_out and nowhere else.
if [ "$passed" = 0 ] && grep -q "BENCH FAIL scan_flush chain" "$log"; then
  grep -h "BENCH FAIL" "$log" | head -3
  printf 'PASS %s %6.1f s  the moved SI was found  %s\n' "$name" "$seconds" "$log"
  exit 0
fi
tail -n 5 "$log"
printf 'FAIL %s %6.1f s  the moved SI was not found  %s\n' "$name" "$seconds" "$log"
exit 1
