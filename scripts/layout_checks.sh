#!/usr/bin/env bash
# ============================================================================
# layout_checks.sh : own checks of the netlists and layouts of both levels
# ============================================================================
# Usage: scripts/layout_checks.sh    (after make handoff and make handoff-1.0; prints one line
# per check and a closing count)
#
# The checks run as four jobs side by side, at 12 threads in all: the
# netlists, layouts, equivalence and planted faults (4 threads); flat timing
# (2); the workload and idle power (4); the hand-off views (2). Checks that
# share files stay in one job, in order: the planted neighbour-skew fault
# writes the same report folder as flat timing. Each job writes its lines to
# a file of its own, and the lines are printed job by job once all have ended.

set -uo pipefail

cd "$(dirname "$0")/.."

out=build/layout_checks
source scripts/lib.sh

faults=$out/faults
mkdir -p "$faults"
# The released top's views are those of release 1.0 (make handoff-1.0), and
# the slice's those of release 1.1 (make handoff), whose slice views time gate
# inputs one by one as the sign-off does.
handoff=build/handoff
handoff_1_0=build/handoff_1_0

netlists_and_layouts() {
  # --------------------------------------------------------------------------
  # Scan flush of each level's netlist, and its run on a moved SI
  # --------------------------------------------------------------------------
  # A level without a netlist fails here, because its chains are unchecked.
  for level in slice top; do
    check "scan_flush_$level" tools/scan_flush.sh "$level"
    check "scan_flush_${level}_broken" tools/scan_flush.sh "$level" --broken
  done

  # --------------------------------------------------------------------------
  # Layout checks on the flow's results
  # --------------------------------------------------------------------------
  # The flow must have run first: the slice through routing and its views, the
  # top through routing. A result that is not there fails its line.
  check floorplan_slice scripts/check_floorplan.tcl slice build/slice/7_detail.def
  check floorplan_top scripts/check_floorplan.tcl top build/top/7_detail.def
  check pin_alignment_top scripts/pin_alignment.tcl build/top/final.def build/slice/views/tasu_slice.lef
  check cell_mix scripts/cell_mix.tcl slice build/slice/final.def top build/top/final.def

  # --------------------------------------------------------------------------
  # Routed slack and router violations, against the pending list
  # --------------------------------------------------------------------------
  check flow_slice scripts/flow_gate.py slice
  check flow_top scripts/flow_gate.py top

  # --------------------------------------------------------------------------
  # Equivalence of the last netlists with the RTL, and of a changed gate
  # --------------------------------------------------------------------------
  check equiv_slice make --no-print-directory equiv-slice
  check equiv_top make --no-print-directory equiv-top
  check equiv_slice_fault make --no-print-directory equiv-slice-fault
  check equiv_top_fault make --no-print-directory equiv-top-fault

  # --------------------------------------------------------------------------
  # Layout checks on planted faults
  # --------------------------------------------------------------------------
  # The floorplan check reads the floorplan DEF that lies beside the one it
  # checks, so a copy goes with each faulted DEF.
  cp build/slice/2_floorplan.def "$faults/" 2> /dev/null
  mkdir -p "$faults/top_floorplan"
  cp build/top/2_floorplan.def "$faults/top_floorplan/" 2> /dev/null

  misses floorplan_faults "chain pin pairs|scan chains" bash -c \
    "python3 tests/layout_faults.py pin,scan build/slice/7_detail.def $faults/7_detail.def &&
     scripts/check_floorplan.tcl slice $faults/7_detail.def"
  misses floorplan_top_faults "slice row|arrays" bash -c \
    "python3 tests/layout_faults.py array,raise build/top/7_detail.def $faults/top_floorplan/7_detail.def &&
     scripts/check_floorplan.tcl top $faults/top_floorplan/7_detail.def"
  check pin_alignment_row bash -c \
    "tests/slice_row.tcl build/slice/views/tasu_slice.lef $faults/slice_row.def &&
     scripts/pin_alignment.tcl $faults/slice_row.def build/slice/views/tasu_slice.lef"
  misses pin_alignment_shifted "u_slice3 to u_slice4 frag" bash -c \
    "tests/slice_row.tcl build/slice/views/tasu_slice.lef $faults/slice_row_shifted.def 4 &&
     scripts/pin_alignment.tcl $faults/slice_row_shifted.def build/slice/views/tasu_slice.lef"
  misses cell_mix_faults "slice hold buffer area|slice SLVT cells" bash -c \
    "python3 tests/layout_faults.py slvt,hold build/slice/final.def $faults/final.def &&
     scripts/cell_mix.tcl slice $faults/final.def"
  # The top's feed points in its sign-off configuration against those that the
  # power grid stage wrote, and a copy with one point moved.
  check bump_sources python3 scripts/bump_sources.py
  misses bump_sources_moved "sources.VSS" bash -c \
    "awk 'f == 1 { sub(/\\[\"M9\", /, \"[\\\"M9\\\", 1\"); f = 2 } /^sources.VSS/ { f = 1 } { print }' signoff/tasu_top.common.toml > $faults/tasu_top.common.toml &&
     python3 scripts/bump_sources.py $faults/tasu_top.common.toml"

  mkdir -p "$faults/reports"
  cp build/slice/reports/11_eco.*.rpt "$faults/reports/" 2> /dev/null
  sed -i 's/^worst setup slack .*/worst setup slack        -5.0 ps/' "$faults/reports/11_eco.summary.rpt" 2> /dev/null
  misses flow_gate_negative "setup at SS" scripts/flow_gate.py slice "$faults/reports"

  mkdir -p "$faults/drc_reports"
  cp build/slice/reports/11_eco.*.rpt "$faults/drc_reports/" 2> /dev/null
  printf 'violation type: Cut Spacing\n\tsrcs: net:planted\n\tbbox = (1.0000, 1.0000) - (1.0240, 1.0320) on Layer V5\n' \
    >> "$faults/drc_reports/11_eco.check.rpt"
  misses flow_gate_router "router violations" scripts/flow_gate.py slice "$faults/drc_reports"

  mkdir -p "$faults/top_reports"
  cp build/top/reports/11_eco.*.rpt "$faults/top_reports/" 2> /dev/null
  sed -i '/corner *fast/,$ s/^u_slice3   north .*/u_slice3   north       200.0       25.0/' \
    "$faults/top_reports/11_eco.hierarchy.rpt" 2> /dev/null
  misses flow_gate_array_lead "array lead at FF" scripts/flow_gate.py top "$faults/top_reports"

  mkdir -p "$faults/top_reports_slow"
  cp build/top/reports/11_eco.*.rpt "$faults/top_reports_slow/" 2> /dev/null
  sed -i '0,/^u_slice3   north .*/s//u_slice3   north       200.0       95.0/' \
    "$faults/top_reports_slow/11_eco.hierarchy.rpt" 2> /dev/null
  misses flow_gate_array_lead_slow "array lead at SS, most" scripts/flow_gate.py top "$faults/top_reports_slow"
}

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy, and its runs on planted faults
# ----------------------------------------------------------------------------
flat_timing() {
  check flat_timing_func scripts/flat_timing.tcl func
  check flat_timing_shift scripts/flat_timing.tcl shift
  check flat_timing_inputs bash -c "scripts/flat_timing.tcl func $faults/none.v; [ \$? -eq 2 ]"
  # The fault is planted in a folder laid out as the build, because plant.py
  # takes its paths from the folder it runs in.
  misses flat_timing_escaped_net "loaded nets without parasitics" bash -c \
    "mkdir -p $faults/escaped/build/top && cp build/top/final.spef $faults/escaped/build/top/ &&
     (cd $faults/escaped && python3 $PWD/tests/faults/plant.py top_escaped_net_unextracted) &&
     scripts/flat_timing.tcl func build/top/final.v build/slice/final.v $faults/escaped/build/top/final.spef build/slice/final.spef"
  # The top as placed has no clock tree yet, so its registers are clocked far
  # from those of the slices.
  misses neighbour_skew_no_tree "worst neighbour skew" bash -c \
    "tests/export_placed.tcl top build/top/7_detail.def $faults/top_placed &&
     scripts/flat_timing.tcl func $faults/top_placed.v build/slice/final.v $faults/top_placed.spef build/slice/final.spef"
}

power() {
  # --------------------------------------------------------------------------
  # Idle power on the final netlists, and its run without activity
  # --------------------------------------------------------------------------
  # The workload runs on copies of both final netlists and writes the activity
  # of its load and idle windows, which the power check then compares.
  check power_sim tools/power_sim.sh
  check idle_power scripts/idle_power.tcl
  check idle_power_inputs bash -c "scripts/idle_power.tcl $faults/none.saif $faults/none.saif; [ \$? -eq 2 ]"
}

hand_off_views() {
  # --------------------------------------------------------------------------
  # Hand-off views against the routed layouts, and their runs on planted faults
  # --------------------------------------------------------------------------
  # The checks read the folders that make handoff and make handoff-1.0
  # gather. Each timing view is timed against its routed level in its own
  # corner, the top's with the slices' and the arrays' views of that corner.
  check views_lef_top scripts/check_views_lef.py $handoff_1_0/top/tasu_top.lef build/top/final.def
  check views_lef_slice scripts/check_views_lef.py $handoff/slice/tasu_slice.lef build/slice/final.def
  for corner in SS TT FF; do
    check views_lib_top_$corner scripts/check_views_lib.tcl top $corner $handoff_1_0/top/tasu_top.$corner.lib
    check views_lib_slice_$corner scripts/check_views_lib.tcl slice $corner $handoff/slice/tasu_slice.$corner.lib
  done
  check views_gds_top scripts/check_views_gds.py $handoff_1_0/top/tasu_top.gds build/top/final.def \
    tasu_slice=build/slice/final.def
  check views_gds_slice scripts/check_views_gds.py $handoff/slice/tasu_slice.gds build/slice/final.def

  views=$out/view_faults
  mkdir -p "$views"
  misses views_lef_faults "pin names|pin layers|pin places" bash -c \
    "tests/view_faults.py lef $handoff_1_0/top/tasu_top.lef $views/tasu_top.lef &&
     scripts/check_views_lef.py $views/tasu_top.lef build/top/final.def"
  misses views_lib_faults "SS input setup|SS output delay, late" bash -c \
    "tests/view_faults.py lib $handoff_1_0/top/tasu_top.SS.lib $views/tasu_top.SS.lib &&
     scripts/check_views_lib.tcl top SS $views/tasu_top.SS.lib"
  misses views_lib_slice_faults "SS input setup|SS output delay, late" bash -c \
    "tests/view_faults.py lib $handoff/slice/tasu_slice.SS.lib $views/tasu_slice.SS.lib &&
     scripts/check_views_lib.tcl slice SS $views/tasu_slice.SS.lib"
  misses views_gds_faults "tasu_top instances|tasu_top vias|cells with a drawing" bash -c \
    "tests/view_faults.py gds $handoff_1_0/top/tasu_top.gds $views/tasu_top.gds &&
     scripts/check_views_gds.py $views/tasu_top.gds build/top/final.def tasu_slice=build/slice/final.def"
}

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
run_jobs netlists_and_layouts flat_timing power hand_off_views

summary
