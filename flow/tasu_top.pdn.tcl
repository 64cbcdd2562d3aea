# ============================================================================
# tasu_top.pdn.tcl : top power grid, slice and array joins, bumps
# ============================================================================
# Sourced by the power grid stage. Straps are given as width, spacing, pitch
# and offset in um, the offset counting from the core edge.

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# Each supply has its bumps on a square grid of BUMP_PITCH, the two grids
# offset by half a pitch in x and y, and the whole array centred on the die
# with every pad inside it.
set bump_pitch $::env(BUMP_PITCH)
set pad        $::env(BUMP_PAD)
set half       [expr {$bump_pitch / 2.0}]
set columns    [expr {int(floor(($die_width - $pad) / $half)) + 1}]
set rows       [expr {int(floor(($die_height - $pad) / $half)) + 1}]
set bump_x     [expr {($die_width - ($columns - 1) * $half) / 2}]
set bump_y     [expr {($die_height - ($rows - 1) * $half) / 2}]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_x + $column * $half}] [expr {$bump_y + $row * $half}]]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on the rows beside the blocks, M7 straps over the whole core
# and M8 and M9 straps above them for the supply only. The M9 straps are the
# design's supply pins, and their offset centres every bump between two M9
# straps of its own supply.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

lassign $::env(PDN_M7_STRAPS) width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(PDN_M8_STRAPS) width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $::env(PDN_M9_STRAPS) width spacing pitch
set m9_width  $width
set m9_offset [expr {fmod($bump_x - ($width + $spacing) - $core_left + 10 * $pitch, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $m9_offset

# Cuts between the wide straps of M8 and M9, and of M6 and M7 below, are set
# further apart than the via generator places them, to meet the cut spacing
# rules. That holds for the V6 cuts of the stacks from the rails to the M7
# straps too, which the sign-off deck found 34 nm apart against 45.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices' supply pins are their M6 straps, joined by the M7 straps.
define_pdn_grid -name slices -macro -cells tasu_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Arrays
# ----------------------------------------------------------------------------
# M5 straps over each array cross its M4 rails, and short M6 straps over it
# join them to the M7 straps.
define_pdn_grid -name arrays -macro -cells fakeregfile_128x64 -voltage_domains CORE -grid_over_boundary

lassign $::env(PDN_ARRAY_M5) width spacing pitch offset
add_pdn_stripe -grid arrays -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(PDN_ARRAY_M6) width spacing pitch offset
add_pdn_stripe -grid arrays -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}
add_pdn_connect -grid arrays -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Bump record
# ----------------------------------------------------------------------------
# Feed points for the drop analysis, in the form of the sign-off's power
# sources: under each bump, every M9 strap of its supply that lies wholly
# under the pad, at the pad's middle and 6 um to either side of it.
set points {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      }
    }
  }
  dict set points $net_name {}
  foreach bump $bumps {
    lassign $bump net x y
    if {$net ne $net_name} continue
    foreach centre [lsort -unique -real $straps] {
      if {abs($centre - $x) + $m9_width / 2 <= $pad / 2} {
        foreach along {-6 0 6} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$y + $along}]]
        }
      }
    }
  }
}

set record [open $::env(LEVEL_DIR)/reports/4_pdn.bumps.toml w]
puts $record "# Feed points under the [llength $bumps] bumps of the top, written by the power grid stage"
puts $record {[power]}
dict for {net_name list} $points {
  puts $record "sources.$net_name = \["
  puts $record "  [join $list ",\n  "],"
  puts $record "\]"
}
close $record
puts "bumps: [llength $bumps], feed points VDD [llength [dict get $points VDD]], VSS [llength [dict get $points VSS]]"
