# ============================================================================
# tasu_top.array_detach.tcl : array clock pins off the clock net
# ============================================================================
# Sourced by the clock tree stage before the tree is built. The tree builder
# would put the arrays on one macro tree with the slices, early against the
# top's registers and late against the slices' own. They get their clock from
# tasu_top.array_clocks.tcl once the tree stands.

set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ARRAY_MASTER)} continue
  foreach name {rclk wclk} {
    [$inst findITerm $name] disconnect
    incr detached
  }
}
puts "array clock pins off the tree: $detached"
