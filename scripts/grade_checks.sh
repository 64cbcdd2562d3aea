#!/usr/bin/env bash
# ============================================================================
# grade_checks.sh : own checks of a speed grade's slice and top
# ============================================================================
# Usage: scripts/grade_checks.sh GRADE [JOB ...]    (prints one line per check
# and a closing count; every job when none is named)
#   TOP_DIR=DIR      takes the grade's top from DIR instead of build/top_GRADE
#   SLICE_DIR=DIR    takes the grade's slice from DIR, not build/slice_GRADE
#   SOURCE_ROOT=DIR  takes the grade's RTL from DIR instead of
#                    build/top_GRADE/src
#   CHECKS_DIR=DIR   writes the results into DIR instead of
#                    build/top_GRADE/checks
#   POWER_DIR=DIR    runs the workload in DIR instead of CHECKS_DIR/power
#   HANDOFF_DIR=DIR  reads the grade's hand-off from DIR, not
#                    build/handoff_GRADE
#
# The jobs run side by side in three rounds of at most 7 threads each: the
# flow gates on the levels' reports (one thread), the netlists, layouts and
# reset (2), the slice's layout (2) and flat timing (2); flat timing on
# planted faults (2) and the workload and idle power (4); the floorplan
# checks of both levels (2) and the hand-off views (2). Each job writes its lines to a file of
# its own, and the lines of a round are printed job by job once all of its
# jobs have ended. The timing views are timed against the grade's levels in
# build/, as make names them.

set -uo pipefail

cd "$(dirname "$0")/.."

usage="usage: $0 1500 [flow_gates|floorplans|netlists_and_layouts|slice_layout|flat_timing|flat_timing_faults|power|hand_off_views ...]"
grade=${1:-}
case "$grade" in
  1500) pass_limit_reset=16; period_ns=0.666; release=1.2 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
shift

rounds=("flow_gates netlists_and_layouts slice_layout flat_timing" "flat_timing_faults power" "floorplans hand_off_views")
all_jobs=(${rounds[*]})
jobs=("$@")
[ $# -gt 0 ] || jobs=("${all_jobs[@]}")
for job in "${jobs[@]}"; do
  [[ " ${all_jobs[*]} " == *" $job "* ]] || { echo "$usage" >&2; exit 2; }
done

top_dir=${TOP_DIR:-build/top_$grade}
slice_dir=${SLICE_DIR:-build/slice_$grade}
source_root=${SOURCE_ROOT:-build/top_$grade/src}
out=${CHECKS_DIR:-build/top_$grade/checks}
power=${POWER_DIR:-$out/power}
handoff=${HANDOFF_DIR:-build/handoff_$grade}
sdc_name=tasu_top_$grade
source scripts/lib.sh

faults=$out/faults
mkdir -p "$faults"
echo "grade $grade: top $top_dir, slices $slice_dir, RTL $source_root, results $out"

# The simulator runs at 2 threads, the workload at 4.
export THREADS=2

# Plants a fault of tests/faults/plant.py in a copy of one file of a level,
# in a folder laid out as the project's root.
plant() {
  local level=$1
  local fault=$2
  local file=$3
  local from=$top_dir
  [ "$level" = slice ] && from=$slice_dir
  local copy=$faults/${level}_$fault
  rm -rf "$copy"
  mkdir -p "$copy/build/${level}_$grade"
  cp "$from/$file" "$copy/build/${level}_$grade/" &&
    (cd "$copy" && python3 "$root/tests/faults/plant.py" "${level}_${grade}_$fault")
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
  # Scan flush of each level's netlist, on a moved SI and on a tied enable
  # --------------------------------------------------------------------------
  local level
  for level in slice top; do
    check scan_flush_$level env TOP_DIR="$top_dir" SLICE_DIR="$slice_dir" \
      SCAN_FLUSH_OUT="$out/scan_flush/$level" tools/scan_flush.sh $level
    check scan_flush_${level}_broken env TOP_DIR="$top_dir" SLICE_DIR="$slice_dir" \
      SCAN_FLUSH_OUT="$out/scan_flush/$level" tools/scan_flush.sh $level --broken
  done
  catches scan_flush_slice_tied_enable "BENCH FAIL scan_flush chain" bash -c \
    "plant slice scan_enable final.v &&
     SLICE_DIR=$faults/slice_scan_enable/build/slice_$grade SCAN_FLUSH_OUT=$faults/slice_scan_enable/run \
       tools/scan_flush.sh slice"
  catches scan_flush_top_tied_enable "BENCH FAIL scan_flush chain" bash -c \
    "plant top scan_enable final.v &&
     TOP_DIR=$faults/top_scan_enable/build/top_$grade SLICE_DIR=$slice_dir \
       SCAN_FLUSH_OUT=$faults/top_scan_enable/run tools/scan_flush.sh top"

  # --------------------------------------------------------------------------
  # The bench's run of the limit after reset on the grade's netlists
  # --------------------------------------------------------------------------
  # Both run the grade's bench, vectors and model. The released netlists
  # still cut the first tile after reset at 8 passes.
  check bench_resetlimit_netlist env SOURCE_ROOT="$source_root" SLICE_DIR="$slice_dir" PERIOD_NS=$period_ns \
    SIM_NETLIST_OUT="$out/netlist_sim/grade" tools/sim_netlist.sh resetlimit "$top_dir"
  catches bench_resetlimit_released_netlist "tile 0 pass 8: frag_pass_again 0, expected 1" \
    env SOURCE_ROOT="$source_root" SLICE_DIR=build/slice PERIOD_NS=$period_ns \
    SIM_NETLIST_OUT="$faults/resetlimit_released" tools/sim_netlist.sh resetlimit build/top

  # --------------------------------------------------------------------------
  # Pass limit and outputs after a four-state reset
  # --------------------------------------------------------------------------
  # The grade's RTL and netlists must set the limit of eco1. The released RTL
  # and netlists keep the old one, and must be caught.
  check reset_xcheck_rtl env SOURCE_ROOT="$source_root" PASS_LIMIT_RESET=$pass_limit_reset \
    RESET_XCHECK_OUT="$out/reset_xcheck/rtl" tools/reset_xcheck.sh
  check reset_xcheck_netlist env SLICE_DIR="$slice_dir" PASS_LIMIT_RESET=$pass_limit_reset \
    RESET_XCHECK_OUT="$out/reset_xcheck/netlist" tools/reset_xcheck.sh --netlist "$top_dir"
  catches reset_xcheck_released_rtl "BENCH FAIL reset_xcheck idle" \
    env SOURCE_ROOT=. PASS_LIMIT_RESET=$pass_limit_reset RESET_XCHECK_OUT="$faults/reset_released_rtl" \
    tools/reset_xcheck.sh
  catches reset_xcheck_released_netlist "BENCH FAIL reset_xcheck idle" \
    env SOURCE_ROOT=. SLICE_DIR=build/slice PASS_LIMIT_RESET=$pass_limit_reset \
    RESET_XCHECK_OUT="$faults/reset_released_netlist" tools/reset_xcheck.sh --netlist build/top

  # --------------------------------------------------------------------------
  # Layout checks of the top, and their runs on planted faults
  # --------------------------------------------------------------------------
  local lef=$slice_dir/views/tasu_slice.lef
  check pin_alignment_top env GRADE=$grade scripts/pin_alignment.tcl "$top_dir/final.def" "$lef"
  check cell_mix env GRADE=$grade scripts/cell_mix.tcl slice "$slice_dir/final.def" top "$top_dir/final.def"
  misses pin_alignment_raised "u_slice3 to u_slice4 frag" bash -c \
    "plant top slice_raised final.def &&
     GRADE=$grade scripts/pin_alignment.tcl $faults/top_slice_raised/build/top_$grade/final.def $lef"
  misses cell_mix_slvt "top SLVT cells" bash -c \
    "plant top slvt final.def &&
     GRADE=$grade scripts/cell_mix.tcl slice $slice_dir/final.def top $faults/top_slvt/build/top_$grade/final.def"
}

# ----------------------------------------------------------------------------
# Floorplan and scan targets of both placed levels, and planted faults
# ----------------------------------------------------------------------------
# Read from the placed layouts that the flow wrote; CI runs this job. The
# floorplan check reads the floorplan DEF that lies beside the one it checks,
# so a copy goes with each faulted DEF.
floorplans() {
  local level
  for level in slice top; do
    local from=$slice_dir
    [ $level = top ] && from=$top_dir
    mkdir -p "$faults/${level}_floorplan"
    cp "$from/2_floorplan.def" "$faults/${level}_floorplan/" 2> /dev/null
    check floorplan_${level}_$grade env GRADE=$grade scripts/check_floorplan.tcl $level "$from/7_detail.def"
  done
  misses floorplan_faults "chain pin pairs|scan chains" bash -c \
    "python3 tests/layout_faults.py pin,scan $slice_dir/7_detail.def $faults/slice_floorplan/7_detail.def &&
     GRADE=$grade scripts/check_floorplan.tcl slice $faults/slice_floorplan/7_detail.def"
  misses floorplan_top_faults "slice row|arrays" bash -c \
    "python3 tests/layout_faults.py array,raise $top_dir/7_detail.def $faults/top_floorplan/7_detail.def &&
     GRADE=$grade scripts/check_floorplan.tcl top $faults/top_floorplan/7_detail.def"
}

slice_layout() {
  # --------------------------------------------------------------------------
  # Cell mix of the slice, and its planted faults
  # --------------------------------------------------------------------------
  misses cell_mix_slice_faults "slice hold buffer area|slice SLVT cells" bash -c \
    "python3 tests/layout_faults.py slvt,hold $slice_dir/final.def $faults/slice_final.def &&
     GRADE=$grade scripts/cell_mix.tcl slice $faults/slice_final.def"

  # --------------------------------------------------------------------------
  # Chain pins of a row of the grade's slices
  # --------------------------------------------------------------------------
  local lef=$slice_dir/views/tasu_slice.lef
  check pin_alignment_row bash -c \
    "tests/slice_row.tcl $lef $faults/slice_row.def &&
     GRADE=$grade scripts/pin_alignment.tcl $faults/slice_row.def $lef"
  misses pin_alignment_shifted "u_slice3 to u_slice4 frag" bash -c \
    "tests/slice_row.tcl $lef $faults/slice_row_shifted.def 4 &&
     GRADE=$grade scripts/pin_alignment.tcl $faults/slice_row_shifted.def $lef"
}

# ----------------------------------------------------------------------------
# Routed slack, router violations and array clock lead of both levels
# ----------------------------------------------------------------------------
# Read from the reports of the flow's last stage; CI runs this job alone. The
# planted leads break the grade's bounds: at least 38 ps at FF, at most 85 ps
# at SS.
flow_gates() {
  check flow_slice_$grade scripts/flow_gate.py slice_$grade "$slice_dir/reports"
  check flow_top_$grade scripts/flow_gate.py top_$grade "$top_dir/reports"

  local reports=$faults/slice_reports
  mkdir -p "$reports"
  cp "$slice_dir"/reports/11_eco.*.rpt "$reports/" 2> /dev/null
  sed -i 's/^worst setup slack .*/worst setup slack        -5.0 ps/' "$reports/11_eco.summary.rpt" 2> /dev/null
  misses flow_gate_negative "setup at SS" scripts/flow_gate.py slice_$grade "$reports"

  reports=$faults/slice_drc_reports
  mkdir -p "$reports"
  cp "$slice_dir"/reports/11_eco.*.rpt "$reports/" 2> /dev/null
  printf 'violation type: Cut Spacing\n\tsrcs: net:planted\n\tbbox = (1.0000, 1.0000) - (1.0240, 1.0320) on Layer V5\n' \
    >> "$reports/11_eco.check.rpt"
  misses flow_gate_router "router violations" scripts/flow_gate.py slice_$grade "$reports"

  reports=$faults/top_reports
  mkdir -p "$reports"
  cp "$top_dir"/reports/11_eco.*.rpt "$reports/" 2> /dev/null
  sed -i 's/^worst setup slack .*/worst setup slack        -5.0 ps/' "$reports/11_eco.summary.rpt" 2> /dev/null
  sed -i '/corner *fast/,$ s/^u_slice3   north .*/u_slice3   north       200.0       25.0/' \
    "$reports/11_eco.hierarchy.rpt" 2> /dev/null
  misses flow_gate_array_lead "setup at SS|array lead at FF" scripts/flow_gate.py top_$grade "$reports"

  reports=$faults/top_reports_slow
  mkdir -p "$reports"
  cp "$top_dir"/reports/11_eco.*.rpt "$reports/" 2> /dev/null
  sed -i '0,/^u_slice3   north .*/s//u_slice3   north       200.0       95.0/' \
    "$reports/11_eco.hierarchy.rpt" 2> /dev/null
  misses flow_gate_array_lead_slow "array lead at SS, most" scripts/flow_gate.py top_$grade "$reports"
}

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy, with neighbour skew in func
# ----------------------------------------------------------------------------
# The grade's constraints set the period, and the skew limit follows it.
flat_timing() {
  local shadow=$out/flat_timing
  shadow_root "$shadow"
  for mode in func shift; do
    check flat_timing_$mode env TOP_SDC_NAME=$sdc_name "$shadow/scripts/flat_timing.tcl" $mode \
      "$top_dir/final.v" "$slice_dir/final.v" "$top_dir/final.spef" "$slice_dir/final.spef"
  done
}

# ----------------------------------------------------------------------------
# Flat timing on planted faults in the top's parasitics
# ----------------------------------------------------------------------------
flat_timing_faults() {
  local shadow=$out/flat_timing_faults
  shadow_root "$shadow"
  misses neighbour_skew_late_slice "worst neighbour skew" bash -c \
    "plant top late_slice_clock final.spef &&
     TOP_SDC_NAME=$sdc_name $shadow/scripts/flat_timing.tcl func $top_dir/final.v $slice_dir/final.v \
       $faults/top_late_slice_clock/build/top_$grade/final.spef $slice_dir/final.spef"
  misses flat_timing_unextracted_net "loaded nets without parasitics" bash -c \
    "plant top net_unextracted final.spef &&
     TOP_SDC_NAME=$sdc_name $shadow/scripts/flat_timing.tcl func $top_dir/final.v $slice_dir/final.v \
       $faults/top_net_unextracted/build/top_$grade/final.spef $slice_dir/final.spef"
}

# ----------------------------------------------------------------------------
# Workload on copies of the final netlists, and idle power
# ----------------------------------------------------------------------------
# The workload runs at the grade's period, which the power check reads from
# the grade's constraints. The load window's activity taken for the idle
# window's must miss the ratio.
power() {
  check power_sim env TOP_DIR="$top_dir" SLICE_DIR="$slice_dir" POWER_DIR="$power" PERIOD_NS=$period_ns \
    THREADS=4 tools/power_sim.sh
  check idle_power env POWER_DIR="$power" TOP_SDC_NAME=$sdc_name scripts/idle_power.tcl
  misses idle_power_busy "idle to load ratio" \
    env POWER_DIR="$power" POWER_REPORTS="$faults/busy_idle" TOP_SDC_NAME=$sdc_name \
    scripts/idle_power.tcl "$power/activity/load.saif" "$power/activity/load.saif"
}

# ----------------------------------------------------------------------------
# Hand-off views of the grade against its top and slice
# ----------------------------------------------------------------------------
# Each timing view is timed against its routed level in its own corner, with
# the grade's constraints.
hand_off_views() {
  local views=$out/view_faults
  local sessions=$out/view_checks
  mkdir -p "$views"
  check manifest_release grep -Eq "^release +$release\$" "$handoff/MANIFEST"
  check views_lef_top scripts/check_views_lef.py "$handoff/top/tasu_top.lef" "$top_dir/final.def"
  check views_lef_slice scripts/check_views_lef.py "$handoff/slice/tasu_slice.lef" "$slice_dir/final.def"
  for corner in SS TT FF; do
    check views_lib_top_$corner env GRADE=$grade VIEW_CHECKS_DIR="$sessions" \
      scripts/check_views_lib.tcl top $corner "$handoff/top/tasu_top.$corner.lib"
    check views_lib_slice_$corner env GRADE=$grade VIEW_CHECKS_DIR="$sessions" \
      scripts/check_views_lib.tcl slice $corner "$handoff/slice/tasu_slice.$corner.lib"
  done
  check views_gds_top scripts/check_views_gds.py "$handoff/top/tasu_top.gds" "$top_dir/final.def" \
    tasu_slice="$slice_dir/final.def"
  check views_gds_slice scripts/check_views_gds.py "$handoff/slice/tasu_slice.gds" "$slice_dir/final.def"
  misses views_lib_faults "SS input setup|SS output delay, late" bash -c \
    "tests/view_faults.py lib $handoff/top/tasu_top.SS.lib $views/tasu_top.SS.lib &&
     GRADE=$grade VIEW_CHECKS_DIR=$sessions scripts/check_views_lib.tcl top SS $views/tasu_top.SS.lib"
  misses views_lib_slice_faults "SS input setup|SS output delay, late" bash -c \
    "tests/view_faults.py lib $handoff/slice/tasu_slice.SS.lib $views/tasu_slice.SS.lib &&
     GRADE=$grade VIEW_CHECKS_DIR=$sessions scripts/check_views_lib.tcl slice SS $views/tasu_slice.SS.lib"
}

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
root=$PWD
export -f plant
export grade top_dir slice_dir faults root
start=$(date +%s)
for round in "${rounds[@]}"; do
  named=()
  for job in $round; do
    [[ " ${jobs[*]} " == *" $job "* ]] && named+=("$job")
  done
  [ ${#named[@]} -eq 0 ] || run_jobs "${named[@]}"
done

echo "jobs ${jobs[*]} in $(( $(date +%s) - start )) s"
summary
