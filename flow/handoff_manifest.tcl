# ============================================================================
# handoff_manifest.tcl : manifest of the hand-off folder
# ============================================================================
# Run in tclsh as tclsh flow/handoff_manifest.tcl FOLDER TOP_NETLIST RELEASE
# [GRADE], with GRADE 1500 for the 1.50 GHz grade.

lassign $argv folder top_netlist release grade

set commit [exec git rev-parse HEAD]
set changes [split [string trimright [exec git status --porcelain] \n] \n]
set changes [lsearch -all -inline -not -exact $changes {}]

# Array instances of the top, counted in its netlist
set file [open $top_netlist]
set arrays [regexp -all -line {^\s*fakeregfile_128x64\s} [read $file]]
close $file

set files [lsort [lmap path [glob -directory $folder -type f */* *] {
  expr {[file tail $path] eq "MANIFEST" ? [continue] : $path}
}]]

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
set manifest [open $folder/MANIFEST w]
puts $manifest "Hand-off of the translucency auto-sort unit (tasu_top)"
puts $manifest ""
puts $manifest [format "%-10s %s" release $release]
puts $manifest [format "%-10s %s" grade [expr {$grade eq "1500" ? "1.50 GHz (666 ps)" : "1.40 GHz (714 ps)"}]]
puts $manifest [format "%-10s %s" commit $commit]
puts $manifest [format "%-10s %s" tree [expr {[llength $changes] ? "dirty, [llength $changes] paths changed or new" : "clean"}]]
foreach change $changes {
  puts $manifest [format "%-10s %s" "" $change]
}
puts $manifest ""
puts $manifest "Notes"
puts $manifest ""
if {$release eq "1.1"} {
  puts $manifest "The top of release 1.1 is the routed top of release 1.0 with the metal-only change"
  puts $manifest "eco1, which sets the pass limit after reset to 16. The slice's layout, netlist and"
  puts $manifest "parasitics are those of release 1.0. Its timing views are written again from the same"
  puts $manifest "layout with the gate inputs timed one by one, as the sign-off times them; those of"
  puts $manifest "release 1.0 read up to 16 ps more pessimistic on some array ports."
  puts $manifest ""
}
if {$grade eq "1500"} {
  puts $manifest "The 1.50 GHz grade has the function of release 1.1 (pass limit 16 after reset) and"
  puts $manifest "the outlines, pins, pin order and layers of its slice and top, so that its views take"
  puts $manifest "the place of release 1.1's. Both levels were synthesized, placed and routed anew at"
  puts $manifest "666 ps; their timing views, clock latency and power differ from release 1.1's."
  puts $manifest ""
}
puts $manifest "The top's GDS holds the layout of the slices. Its $arrays arrays (fakeregfile_128x64)"
puts $manifest "have no layout in the kit and stay empty cells, to be filled with the memory's own layout."
puts $manifest ""
puts $manifest "ASAP7 has one set of RC rules (the kit's rcx_patterns.rules). Each level has one"
puts $manifest "SPEF, extracted once by the flow, which serves SS, TT and FF alike."
puts $manifest ""
puts $manifest "Each Liberty model was written from the routed and extracted level in a session of"
puts $manifest "its own, with one corner loaded and the functional constraints without their driving"
puts $manifest "cells. The top's models take the slices' models and the arrays' views of the same"
puts $manifest "corner. In mode func scan_en is held at 0 and has no arcs. The arrays' SS and FF views"
puts $manifest "are scaled from the kit's typical view, so arcs through them are estimates."
puts $manifest ""
puts $manifest "The LEF abstracts block every layer that the level uses over its whole area. The"
puts $manifest "netlists leave out fill and tap cells. The constraints of each mode are copies of the"
puts $manifest "committed files, with the changes and the settings left to integration in their headers."
puts $manifest ""
puts $manifest "Files"
puts $manifest ""
puts $manifest [format "%-64s %12s  %s" sha256 bytes file]
foreach path $files {
  set sum [lindex [exec sha256sum $path] 0]
  puts $manifest [format "%-64s %12d  %s" $sum [file size $path] [string range $path [string length $folder/] end]]
}
close $manifest

puts "handoff manifest $folder/MANIFEST: [llength $files] files, commit $commit"
