#!/bin/sh
# ============================================================================
# array_drivers.tcl : SLVT registers on the slice's array pins
# ============================================================================
# OpenROAD passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in OpenROAD. \
exec env CHECK_ARGUMENTS="$*" openroad -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

lassign [script_arguments "array_drivers.tcl SLICE_DEF" 1] def

set settings [flow_settings slice {TECH_LEF SC_LEF}]
set block [read_layout [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF]] $def]

# ----------------------------------------------------------------------------
# Array pins
# ----------------------------------------------------------------------------
# Address, enable, mask and write data of the five arrays beside the slice
set array_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(kd0|kd1|kt|col0|col1)_(ren|raddr|wen|waddr|wdata|wmask)} [$bterm getName]]} {
    lappend array_pins [$bterm getName]
  }
}
if {![llength $array_pins]} {
  cannot_check "$def has no array pins"
}

# ----------------------------------------------------------------------------
# Registers behind each pin
# ----------------------------------------------------------------------------
# An SLVT scan flop gives the shortest clock to output, and the array's hold
# at FF was derived for RVT ones. Each pin's net is followed back through
# buffers, inverters and delay cells to the register or logic that drives it.
set registers 0
set slvt {}
foreach name $array_pins {
  set net [[$block findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {[$master isSequential]} {
      incr registers
      if {[string match *_SL $master_name]} {
        lappend slvt "[[$driver getInst] getName] ($master_name) on $name"
      }
    }
    break
  }
}

figure "array pins" [llength $array_pins] "at least one" 1
figure "array pins driven by registers" $registers "reported" 1
figure "SLVT registers on array pins" [llength $slvt] "0" [expr {![llength $slvt]}] $slvt

finish "array_drivers $def"
