# ============================================================================
# eco_change.tcl : metal-only change on the released routed top
# ============================================================================

set stage_input $::env(ECO_START)
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports
set rules     $::env(PLATFORM_DIR)/rcx_patterns.rules
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
file mkdir $reports

# ----------------------------------------------------------------------------
# Released timing
# ----------------------------------------------------------------------------
read_spef $::env(ECO_START_SPEF)
read_sdc  $::env(SDC_FILE)
set stage 12_released
source flow/report.tcl

# Paths into the changed registers, before and after
proc eco_paths {file nets} {
  set report [open $file w]
  foreach name $nets {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    foreach {delay scene} {max slow min fast} {
      with_output_to_variable text {
        report_checks -to $pins -path_delay $delay -scene $scene -fields {slew cap} -digits 1
      }
      puts $report $text
    }
  }
  close $report
}

# The patch's lists are read first with its edits left out.
proc eco_create_net {name} {}
proc eco_connect {instance pin net} {}
source $::env(ECO_PATCH)
eco_paths $reports/12_released.eco_paths.rpt [lmap pair $eco_register_nets {lindex $pair 0}]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The patch names every pin that changes. A spare input leaves its tie net
# and a new net gets no wire until it is routed.
proc eco_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the design"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# Spare cells and their tie nets are dont_touch, which is lifted for the edit
# and set again.
proc eco_connect {instance_name pin_name net_name} {
  set block [ord::get_db_block]
  set instance [$block findInst $instance_name]
  set net [$block findNet $net_name]
  if {$instance eq "NULL" || $net eq "NULL"} {
    error "no instance $instance_name or net $net_name"
  }
  set pin [$instance findITerm $pin_name]
  set held [list $instance $net]
  if {[$pin getNet] ne "NULL"} {
    lappend held [$pin getNet]
  }
  set touch [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  foreach object $held value $touch {
    $object setDoNotTouch $value
  }
}

# Every cell keeps its master, place and orientation.
set placement {}
foreach inst [$block getInsts] {
  lappend placement [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pins and wire length of each net that the patch reroutes, before and after.
proc net_figures {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return [list - -]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  return [list [llength [$net getITerms]] [format %.3f $length]]
}
set net_before [dict create]
foreach name $eco_rerouted_nets {
  dict set net_before $name [net_figures $name]
}

global_route -start_incremental
source $::env(ECO_PATCH)
foreach name $eco_rerouted_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $reports/12_eco.route.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -first_nets $eco_rerouted_nets

set moved 0
foreach entry $placement {
  lassign $entry name master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master
      || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "changed cell: $name"
  }
}
if {$moved} {
  error "$moved cells changed master, place or orientation"
}

drt::check_drc -output_file $reports/12_eco.check.rpt

set report [open $reports/12_eco.nets.rpt w]
puts $report [format "%-40s %12s %16s %12s %16s" net "pins before" "wire before um" "pins after" "wire after um"]
foreach name $eco_rerouted_nets {
  puts $report [format "%-40s %12s %16s %12s %16s" $name {*}[dict get $net_before $name] {*}[net_figures $name]]
}
close $report

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $level_dir/12_eco.spef
read_spef  $level_dir/12_eco.spef
read_sdc   $::env(SDC_FILE)

set stage 12_eco
source flow/report.tcl
eco_paths $reports/12_eco.eco_paths.rpt [lmap pair $eco_register_nets {lindex $pair 1}]
report_check_types -max_slew -max_capacitance -max_fanout > $reports/12_eco.electrical.rpt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $level_dir/final.v
file copy -force $level_dir/12_eco.spef $level_dir/final.spef
