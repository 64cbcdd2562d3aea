# ============================================================================
# unit_sizes.tcl : gatesyn cells and area of each unit
# ============================================================================

set_thread_count $env(THREADS)

set hierarchy $env(UNIT_HIERARCHY)
set out $env(UNIT_LEVEL_DIR)/$hierarchy
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set blocks {}
foreach lib $env(BLOCK_LIB_FILES) {
  read_liberty $lib
  lappend blocks [lindex [split [file tail $lib] .] 0]
}
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# The units are the instances in the level's own source. Hardened blocks
# among them stay library cells.
set level_source [lsearch -inline -glob $env(RTL_FILES) */$env(DESIGN_NAME).sv]
set source [open $level_source]
set text [read $source]
close $source

set units [dict create]
foreach {match module instance} [regexp -all -inline -line \
    {^\s*(\w+)\s*(?:#\(.*\))?\s+(u_\w+)\s*\($} $text] {
  if {$module ni $blocks} {
    dict set units $instance $module
  }
}
set unit_modules [lsort -unique [dict values $units]]

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
# kept:    each unit is built with its own borders
# grouped: logic is optimised over every border, then each cell is put into
#          a module, so the netlist equals the flat one
switch $hierarchy {
  flat    {}
  kept    { set_keep_hierarchy {*}$unit_modules }
  grouped { set_keep_hierarchy -all -across }
  default { error "UNIT_HIERARCHY must be flat, kept or grouped, not $hierarchy" }
}

# ----------------------------------------------------------------------------
# Sources, registers and constraints as in the flow
# ----------------------------------------------------------------------------
read_rtl -top $env(DESIGN_NAME) -ignore_assertions {*}$env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_sdc -read_dir /opt/signoff $env(SDC_FILE)
set_clock_latency 0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT)

write_netlist $out/$env(DESIGN_NAME).v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt

# ----------------------------------------------------------------------------
# Tally by unit
# ----------------------------------------------------------------------------
# A cell of a kept module is named u_unit/... and one of a flattened module
# u_unit.... The flat netlist names only its registers so, and its logic
# counts under the level.
set level "($env(DESIGN_NAME))"
foreach name [concat [dict keys $units] [list $level]] {
  dict set cells $name 0
  dict set area $name 0.0
  dict set registers $name 0
}
set block_count [dict create]
set block_area 0.0

set is_register [dict create]
foreach cell [all_registers -cells] {
  dict set is_register [get_full_name $cell] 1
}

foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_macro]} {
    dict incr block_count [get_property $cell ref_name]
    set block_area [expr {$block_area + [get_property $cell area]}]
    continue
  }
  set unit [lindex [split $name ./] 0]
  if {![dict exists $units $unit]} {
    set unit $level
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
  if {[dict exists $is_register $name]} {
    dict incr registers $unit
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc total {values} {
  set sum 0
  foreach value [dict values $values] {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

set report [open $out/units.rpt w]
puts $report "$env(DESIGN_NAME), hierarchy $hierarchy, standard cells by unit"
puts $report ""
puts $report [format "%-20s %-22s %8s %10s %10s" instance module cells area registers]
foreach unit [lsort [dict keys $cells]] {
  if {[dict get $cells $unit] == 0} {
    continue
  }
  set module [expr {[dict exists $units $unit] ? [dict get $units $unit] : "-"}]
  puts $report [format "%-20s %-22s %8d %10.3f %10d" $unit $module \
    [dict get $cells $unit] [dict get $area $unit] [dict get $registers $unit]]
}
puts $report [format "%-43s %8d %10.3f %10d" total \
  [total $cells] [total $area] [total $registers]]

if {[dict size $block_count] > 0} {
  puts $report ""
  dict for {block count} $block_count {
    puts $report [format "block %-20s %4d" $block $count]
  }
  puts $report [format "block area %.3f" $block_area]
}

# Against the flat run of the same level, where it has been made
set flat_units $env(UNIT_LEVEL_DIR)/flat/units.rpt
if {$hierarchy ne "flat" && [file exists $flat_units]} {
  set flat_report [open $flat_units]
  regexp -line {^total\s+(\d+)\s+([\d.]+)} [read $flat_report] match flat_cells flat_area
  close $flat_report
  set cell_change [expr {[total $cells] - $flat_cells}]
  set area_change [expr {[total $area] - $flat_area}]
  puts $report ""
  puts $report [format "against flat: %+d cells (%+.2f%%), %+.3f area (%+.2f%%)" \
    $cell_change [expr {100.0 * $cell_change / $flat_cells}] \
    $area_change [expr {100.0 * $area_change / $flat_area}]]
}
close $report
