#!/usr/bin/env bash
# ============================================================================
# eco_checks.sh : own checks of a changed top with the released slices
# ============================================================================
# Usage: scripts/eco_checks.sh ECO [JOB ...]    (prints one line per check
# and a closing count; every job when none is named)
#   TOP_DIR=DIR      takes the changed top from DIR instead of build/ECO
#   SOURCE_ROOT=DIR  takes the changed RTL from DIR instead of build/ECO/src
#   CHECKS_DIR=DIR   writes the results into DIR instead of build/ECO/checks
#   POWER_DIR=DIR    runs the workload in DIR instead of build/ECO/power
#   HANDOFF_DIR=DIR  reads the release's hand-off from DIR, not build/handoff
#
# The checks run as six jobs side by side, at 15 threads in all: the flow
# gate on the change's reports (one thread); the
# netlists, layouts and reset (4 threads); flat timing (2); flat timing on
# planted faults (2); the workload and idle power (4); the hand-off views (2).
# Each job writes its lines to a file of its own, and the lines are printed
# job by job once all have ended.

set -uo pipefail

cd "$(dirname "$0")/.."

usage="usage: $0 eco1 [flow_gate|netlists_and_layouts|flat_timing|flat_timing_faults|power|hand_off_views ...]"
eco=${1:-}
case "$eco" in
  eco1) pass_limit_reset=16; release=1.1 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
shift

all_jobs=(flow_gate netlists_and_layouts flat_timing flat_timing_faults power hand_off_views)
jobs=("$@")
[ $# -gt 0 ] || jobs=("${all_jobs[@]}")
for job in "${jobs[@]}"; do
  [[ " ${all_jobs[*]} " == *" $job "* ]] || { echo "$usage" >&2; exit 2; }
done

top_dir=${TOP_DIR:-build/$eco}
source_root=${SOURCE_ROOT:-build/$eco/src}
power=${POWER_DIR:-build/$eco/power}
out=${CHECKS_DIR:-build/$eco/checks}
source scripts/lib.sh

faults=$out/faults
mkdir -p "$faults"
echo "top $top_dir, slices build/slice, RTL $source_root, results $out"

# Plants a fault of tests/faults/plant.py in a copy of one file of the top,
# in a folder laid out as the project's root.
plant() {
  local fault=$1
  local file=$2
  local copy=$faults/$fault
  rm -rf "$copy"
  mkdir -p "$copy/build/$eco"
  cp "$top_dir/$file" "$copy/build/$eco/" && (cd "$copy" && python3 "$root/tests/faults/plant.py" "${eco}_$fault")
}

# flat_timing.tcl writes its path reports into build/flat_timing under its own
# root, where the released top's are. It runs from a folder of links to the
# project instead, whose build folder is a real one of this run.
shadow_root() {
  local shadow=$1
  local entry
  rm -rf "$shadow"
  mkdir -p "$shadow/scripts" "$shadow/build"
  for entry in *; do
    [ "$entry" = scripts ] || [ "$entry" = build ] || ln -s "$PWD/$entry" "$shadow/$entry"
  done
  for entry in scripts/*; do
    ln -s "$PWD/$entry" "$shadow/$entry"
  done
}

netlists_and_layouts() {
  # --------------------------------------------------------------------------
  # Scan flush of the top's netlist, on a moved SI and on a tied enable
  # --------------------------------------------------------------------------
  check scan_flush_top env TOP_DIR="$top_dir" SCAN_FLUSH_OUT="$out/scan_flush" \
    tools/scan_flush.sh top
  check scan_flush_top_broken env TOP_DIR="$top_dir" SCAN_FLUSH_OUT="$out/scan_flush" \
    tools/scan_flush.sh top --broken
  catches scan_flush_tied_enable "BENCH FAIL scan_flush chain" bash -c \
    "plant scan_enable final.v &&
     TOP_DIR=$faults/scan_enable/build/$eco SCAN_FLUSH_OUT=$faults/scan_enable/run tools/scan_flush.sh top"

  # --------------------------------------------------------------------------
  # The bench's run of the new limit on the changed and the released netlist
  # --------------------------------------------------------------------------
  # Both run the changed bench, vectors and model. The released netlist still
  # cuts the first tile after reset at 8 passes.
  check bench_resetlimit_netlist env SOURCE_ROOT="$source_root" tools/sim_netlist.sh resetlimit "$top_dir"
  catches bench_resetlimit_released_netlist "tile 0 pass 8: frag_pass_again 0, expected 1" \
    env SOURCE_ROOT="$source_root" tools/sim_netlist.sh resetlimit build/top

  # --------------------------------------------------------------------------
  # Pass limit and outputs after a four-state reset
  # --------------------------------------------------------------------------
  # The changed RTL and the changed netlist must both set the new limit. The
  # released RTL and netlist keep the old one, and must be caught.
  check reset_xcheck_rtl env SOURCE_ROOT="$source_root" PASS_LIMIT_RESET=$pass_limit_reset \
    RESET_XCHECK_OUT="$out/reset_xcheck/rtl" tools/reset_xcheck.sh
  check reset_xcheck_netlist env PASS_LIMIT_RESET=$pass_limit_reset \
    RESET_XCHECK_OUT="$out/reset_xcheck/netlist" tools/reset_xcheck.sh --netlist "$top_dir"
  catches reset_xcheck_released_rtl "BENCH FAIL reset_xcheck idle" \
    env SOURCE_ROOT=. PASS_LIMIT_RESET=$pass_limit_reset RESET_XCHECK_OUT="$faults/reset_released_rtl" \
    tools/reset_xcheck.sh
  catches reset_xcheck_released_netlist "BENCH FAIL reset_xcheck idle" \
    env SOURCE_ROOT=. PASS_LIMIT_RESET=$pass_limit_reset RESET_XCHECK_OUT="$faults/reset_released_netlist" \
    tools/reset_xcheck.sh --netlist build/top

  # --------------------------------------------------------------------------
  # Layout checks, and their runs on planted faults
  # --------------------------------------------------------------------------
  check pin_alignment_top scripts/pin_alignment.tcl "$top_dir/final.def" build/slice/views/tasu_slice.lef
  check cell_mix scripts/cell_mix.tcl slice build/slice/final.def top "$top_dir/final.def"
  misses pin_alignment_raised "u_slice3 to u_slice4 frag" bash -c \
    "plant slice_raised final.def &&
     scripts/pin_alignment.tcl $faults/slice_raised/build/$eco/final.def build/slice/views/tasu_slice.lef"
  misses cell_mix_slvt "top SLVT cells" bash -c \
    "plant slvt final.def &&
     scripts/cell_mix.tcl slice build/slice/final.def top $faults/slvt/build/$eco/final.def"
}

# ----------------------------------------------------------------------------
# Routed slack, router violations and array clock lead of the changed top
# ----------------------------------------------------------------------------
# Read from the reports of the change's last stage, 12_eco; CI runs this job
# alone.
flow_gate() {
  check flow_$eco scripts/flow_gate.py $eco "$top_dir/reports"

  local reports=$faults/reports
  mkdir -p "$reports"
  cp "$top_dir"/reports/12_eco.*.rpt "$reports/" 2> /dev/null
  sed -i 's/^fast hold slack .*/fast hold slack          -3.0 ps/' "$reports/12_eco.summary.rpt" 2> /dev/null
  printf 'violation type: Short\n\tsrcs: net:planted\n\tbbox = (1.0000, 1.0000) - (1.0240, 1.0320) on Layer M3\n' \
    >> "$reports/12_eco.check.rpt"
  misses flow_gate_negative "hold at FF|router violations" scripts/flow_gate.py $eco "$reports"
}

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy, with neighbour skew in func
# ----------------------------------------------------------------------------
flat_timing() {
  local shadow=$out/flat_timing
  shadow_root "$shadow"
  for mode in func shift; do
    check flat_timing_$mode "$shadow/scripts/flat_timing.tcl" $mode \
      "$top_dir/final.v" build/slice/final.v "$top_dir/final.spef" build/slice/final.spef
  done
}

# ----------------------------------------------------------------------------
# Flat timing on planted faults in the top's parasitics
# ----------------------------------------------------------------------------
flat_timing_faults() {
  local shadow=$out/flat_timing_faults
  shadow_root "$shadow"
  misses neighbour_skew_late_slice "worst neighbour skew" bash -c \
    "plant late_slice_clock final.spef &&
     $shadow/scripts/flat_timing.tcl func $top_dir/final.v build/slice/final.v \
       $faults/late_slice_clock/build/$eco/final.spef build/slice/final.spef"
  misses flat_timing_unextracted_net "loaded nets without parasitics" bash -c \
    "plant net_unextracted final.spef &&
     $shadow/scripts/flat_timing.tcl func $top_dir/final.v build/slice/final.v \
       $faults/net_unextracted/build/$eco/final.spef build/slice/final.spef"
}

# ----------------------------------------------------------------------------
# Workload on copies of the final netlists, and idle power
# ----------------------------------------------------------------------------
power() {
  check power_sim env TOP_DIR="$top_dir" POWER_DIR="$power" tools/power_sim.sh
  check idle_power env POWER_DIR="$power" scripts/idle_power.tcl
}

# ----------------------------------------------------------------------------
# Hand-off views of the release against the changed top and the slice
# ----------------------------------------------------------------------------
# make handoff gathers them in build/handoff: the changed top's views, and the
# slice's views that time gate inputs one by one. Each timing view is timed
# against its routed level in its own corner.
hand_off_views() {
  local handoff=${HANDOFF_DIR:-build/handoff}
  check manifest_release grep -Eq "^release +$release\$" "$handoff/MANIFEST"
  check views_lef_top scripts/check_views_lef.py "$handoff/top/tasu_top.lef" "$top_dir/final.def"
  check views_lef_slice scripts/check_views_lef.py "$handoff/slice/tasu_slice.lef" build/slice/final.def
  for corner in SS TT FF; do
    check views_lib_top_$corner env ECO="$eco" scripts/check_views_lib.tcl top $corner \
      "$handoff/top/tasu_top.$corner.lib"
    check views_lib_slice_$corner scripts/check_views_lib.tcl slice $corner "$handoff/slice/tasu_slice.$corner.lib"
  done
  check views_gds_top scripts/check_views_gds.py "$handoff/top/tasu_top.gds" "$top_dir/final.def" \
    tasu_slice=build/slice/final.def
  check views_gds_slice scripts/check_views_gds.py "$handoff/slice/tasu_slice.gds" build/slice/final.def
  local views=$out/view_faults
  mkdir -p "$views"
  misses views_lib_faults "SS input setup|SS output delay, late" bash -c \
    "tests/view_faults.py lib $handoff/top/tasu_top.SS.lib $views/tasu_top.SS.lib &&
     ECO=$eco scripts/check_views_lib.tcl top SS $views/tasu_top.SS.lib"
}

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
root=$PWD
export -f plant
export eco top_dir faults root
start=$(date +%s)
run_jobs "${jobs[@]}"

echo "jobs ${jobs[*]} in $(( $(date +%s) - start )) s"
summary
