# ============================================================================
# handoff.tcl : integration copy of the top's constraints, one mode
# ============================================================================

set fast_corner 1
set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/final.odb
source flow/load.tcl

# The port delays count from the clock arrival of one register, which the
# constraints find on the extracted layout as the flow's last stage did.
read_spef $::env(LEVEL_DIR)/final.spef
read_sdc  $::env(SDC_FILE)

set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_SDC)

if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
  error "$::env(SDC_FILE) set no port reference from the clock tree"
}
set clock     [lindex $::outside [expr {[lsearch -exact $::outside -clock] + 1}]]
set reference [get_full_name [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]]

# The name goes into get_pins as a pattern, so its brackets are escaped.
set pattern [string map {[ \\[ ] \\]} $reference]
if {[get_full_name [get_pins $pattern]] ne $reference} {
  error "the pattern $pattern does not name $reference alone"
}

# ----------------------------------------------------------------------------
# Committed constraints
# ----------------------------------------------------------------------------
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The file's own banner gives way to that of the copy.
set text [read_text $::env(SDC_FILE)]
regsub {^#\s*=+\n#[^\n]*\n#\s*=+\n\s*} $text {} text

# The common part that the file sources from its own folder stands in the
# copy in place of that line, so that the copy reads nothing else.
set common {source \[file join \[file dirname \[info script\]\] (\S+)\]\n}
while {[regexp -- $common $text line name]} {
  set part [read_text [file join [file dirname $::env(SDC_FILE)] $name]]
  regsub {^#\s*=+\n#[^\n]*\n#\s*=+\n} $part "# From $name:\n" part
  set at [string first $line $text]
  set text [string replace $text $at [expr {$at + [string length $line] - 1}] $part]
}

set helper {source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival (\S+)\]\n}
if {![regexp -- $helper $text -> helper_clock] || $helper_clock ne $clock} {
  error "$::env(SDC_FILE) has no helper lines for the port reference of $clock"
}
set named [format "set_propagated_clock \[get_clocks %s\]\nset outside \[list -clock %s -reference_pin \[get_pins {%s}\]\]" \
             $clock $clock $pattern]
regsub -- $helper $text [string map {\\ \\\\ & \\&} "$named\n"] text

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
set name [file tail $::env(SDC_FILE)]
set copy [open $out w]
puts $copy "# ============================================================================"
puts $copy "# $name : $::env(DESIGN_NAME) constraints for integration, mode $mode"
puts $copy "# ============================================================================"
puts $copy "# Written by flow/handoff.tcl from constraints/$name and the"
puts $copy "# routed top. Times are in ps and capacitances in fF, as in the kit's"
puts $copy "# Liberty."
puts $copy "#"
puts $copy "# The committed file finds its port reference with a helper of the sign-off"
puts $copy "# tool: the clock pin of the top's own register whose arrival lies nearest"
puts $copy "# the mean of all of them at SS and FF (the slices and arrays left out)."
puts $copy "# On a built tree the helper also propagates the clock. This copy names"
puts $copy "# the pin, $reference, and propagates"
puts $copy "# the clock itself, and is otherwise the committed file."
puts $copy "#"
puts $copy "# Integration must set:"
puts $copy "#   - the drivers of the inputs and the loads of the outputs, which stand"
puts $copy "#     here as a BUFx2_ASAP7_75t_R and 4 fF on every port"
puts $copy "#   - the port delays, where the neighbours' times differ from the budgets"
puts $copy "#     (they count from the clock arrival at the reference pin)"
puts $copy "# The reference pin is named from the unit's top, so the file must be read"
puts $copy "# with the unit's instance as the current instance."
puts $copy ""
puts -nonewline $copy $text
close $copy

puts "handoff constraints $out: mode $mode, port reference $reference"
