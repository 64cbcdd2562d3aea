# ============================================================================
# tasu_top.common.toml : modes, macros and power of the top
# ============================================================================
# Shared by the released top, its metal-only changes and the top of the
# 1.50 GHz grade, whose configurations include this file beside the limits
# and set in [vars] the name of their constraints and their slices' folder.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# As in the slice, the layout swaps every flop of the top for its scan twin and
# stitches the top's own chains after synthesis. The RTL has the scan ports,
# with the outputs of the top's chains tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/$constraints.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/$constraints.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the array has other pins than its LEF, so the project's
# own model stands in. The kit has a typical view only: the slow and fast views
# are scaled from it by the flow (specification, section 7).
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib   = { slow = "build/arrays/fakeregfile_128x64.SS.lib", typical = "build/arrays/fakeregfile_128x64.TT.lib", fast = "build/arrays/fakeregfile_128x64.FF.lib" }

[[macro]]
name = "tasu_slice"
lef  = "$slice_dir/views/tasu_slice.lef"
gds  = "$slice_dir/final.gds"
lib  = { slow = "$slice_dir/views/tasu_slice.SS.lib", typical = "$slice_dir/views/tasu_slice.TT.lib", fast = "$slice_dir/views/tasu_slice.FF.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The drop analysis feeds the grid at the bumps: three points on each M9 strap
# under a bump pad, as the power grid stage writes them to
# build/top/reports/4_pdn.bumps.toml. They follow the die size, the bump array
# and the M9 straps. scripts/bump_sources.py --update copies them here, and
# the layout checks fail when the two differ.
[power]
sources.VDD = [
  ["M9", 9.127, 8.760],
  ["M9", 9.127, 14.760],
  ["M9", 9.127, 20.760],
  ["M9", 14.727, 8.760],
  ["M9", 14.727, 14.760],
  ["M9", 14.727, 20.760],
  ["M9", 48.327, 8.760],
  ["M9", 48.327, 14.760],
  ["M9", 48.327, 20.760],
  ["M9", 53.927, 8.760],
  ["M9", 53.927, 14.760],
  ["M9", 53.927, 20.760],
  ["M9", 87.527, 8.760],
  ["M9", 87.527, 14.760],
  ["M9", 87.527, 20.760],
  ["M9", 93.127, 8.760],
  ["M9", 93.127, 14.760],
  ["M9", 93.127, 20.760],
  ["M9", 98.727, 8.760],
  ["M9", 98.727, 14.760],
  ["M9", 98.727, 20.760],
  ["M9", 126.727, 8.760],
  ["M9", 126.727, 14.760],
  ["M9", 126.727, 20.760],
  ["M9", 132.327, 8.760],
  ["M9", 132.327, 14.760],
  ["M9", 132.327, 20.760],
  ["M9", 137.927, 8.760],
  ["M9", 137.927, 14.760],
  ["M9", 137.927, 20.760],
  ["M9", 165.927, 8.760],
  ["M9", 165.927, 14.760],
  ["M9", 165.927, 20.760],
  ["M9", 171.527, 8.760],
  ["M9", 171.527, 14.760],
  ["M9", 171.527, 20.760],
  ["M9", 177.127, 8.760],
  ["M9", 177.127, 14.760],
  ["M9", 177.127, 20.760],
  ["M9", 205.127, 8.760],
  ["M9", 205.127, 14.760],
  ["M9", 205.127, 20.760],
  ["M9", 210.727, 8.760],
  ["M9", 210.727, 14.760],
  ["M9", 210.727, 20.760],
  ["M9", 216.327, 8.760],
  ["M9", 216.327, 14.760],
  ["M9", 216.327, 20.760],
  ["M9", 249.927, 8.760],
  ["M9", 249.927, 14.760],
  ["M9", 249.927, 20.760],
  ["M9", 255.527, 8.760],
  ["M9", 255.527, 14.760],
  ["M9", 255.527, 20.760],
  ["M9", 289.127, 8.760],
  ["M9", 289.127, 14.760],
  ["M9", 289.127, 20.760],
  ["M9", 294.727, 8.760],
  ["M9", 294.727, 14.760],
  ["M9", 294.727, 20.760],
  ["M9", 328.327, 8.760],
  ["M9", 328.327, 14.760],
  ["M9", 328.327, 20.760],
  ["M9", 333.927, 8.760],
  ["M9", 333.927, 14.760],
  ["M9", 333.927, 20.760],
  ["M9", 367.527, 8.760],
  ["M9", 367.527, 14.760],
  ["M9", 367.527, 20.760],
  ["M9", 373.127, 8.760],
  ["M9", 373.127, 14.760],
  ["M9", 373.127, 20.760],
  ["M9", 378.727, 8.760],
  ["M9", 378.727, 14.760],
  ["M9", 378.727, 20.760],
  ["M9", 406.727, 8.760],
  ["M9", 406.727, 14.760],
  ["M9", 406.727, 20.760],
  ["M9", 412.327, 8.760],
  ["M9", 412.327, 14.760],
  ["M9", 412.327, 20.760],
  ["M9", 417.927, 8.760],
  ["M9", 417.927, 14.760],
  ["M9", 417.927, 20.760],
  ["M9", 445.927, 8.760],
  ["M9", 445.927, 14.760],
  ["M9", 445.927, 20.760],
  ["M9", 451.527, 8.760],
  ["M9", 451.527, 14.760],
  ["M9", 451.527, 20.760],
  ["M9", 457.127, 8.760],
  ["M9", 457.127, 14.760],
  ["M9", 457.127, 20.760],
  ["M9", 485.127, 8.760],
  ["M9", 485.127, 14.760],
  ["M9", 485.127, 20.760],
  ["M9", 490.727, 8.760],
  ["M9", 490.727, 14.760],
  ["M9", 490.727, 20.760],
  ["M9", 496.327, 8.760],
  ["M9", 496.327, 14.760],
  ["M9", 496.327, 20.760],
  ["M9", 9.127, 48.760],
  ["M9", 9.127, 54.760],
  ["M9", 9.127, 60.760],
  ["M9", 14.727, 48.760],
  ["M9", 14.727, 54.760],
  ["M9", 14.727, 60.760],
  ["M9", 48.327, 48.760],
  ["M9", 48.327, 54.760],
  ["M9", 48.327, 60.760],
  ["M9", 53.927, 48.760],
  ["M9", 53.927, 54.760],
  ["M9", 53.927, 60.760],
  ["M9", 87.527, 48.760],
  ["M9", 87.527, 54.760],
  ["M9", 87.527, 60.760],
  ["M9", 93.127, 48.760],
  ["M9", 93.127, 54.760],
  ["M9", 93.127, 60.760],
  ["M9", 98.727, 48.760],
  ["M9", 98.727, 54.760],
  ["M9", 98.727, 60.760],
  ["M9", 126.727, 48.760],
  ["M9", 126.727, 54.760],
  ["M9", 126.727, 60.760],
  ["M9", 132.327, 48.760],
  ["M9", 132.327, 54.760],
  ["M9", 132.327, 60.760],
  ["M9", 137.927, 48.760],
  ["M9", 137.927, 54.760],
  ["M9", 137.927, 60.760],
  ["M9", 165.927, 48.760],
  ["M9", 165.927, 54.760],
  ["M9", 165.927, 60.760],
  ["M9", 171.527, 48.760],
  ["M9", 171.527, 54.760],
  ["M9", 171.527, 60.760],
  ["M9", 177.127, 48.760],
  ["M9", 177.127, 54.760],
  ["M9", 177.127, 60.760],
  ["M9", 205.127, 48.760],
  ["M9", 205.127, 54.760],
  ["M9", 205.127, 60.760],
  ["M9", 210.727, 48.760],
  ["M9", 210.727, 54.760],
  ["M9", 210.727, 60.760],
  ["M9", 216.327, 48.760],
  ["M9", 216.327, 54.760],
  ["M9", 216.327, 60.760],
  ["M9", 249.927, 48.760],
  ["M9", 249.927, 54.760],
  ["M9", 249.927, 60.760],
  ["M9", 255.527, 48.760],
  ["M9", 255.527, 54.760],
  ["M9", 255.527, 60.760],
  ["M9", 289.127, 48.760],
  ["M9", 289.127, 54.760],
  ["M9", 289.127, 60.760],
  ["M9", 294.727, 48.760],
  ["M9", 294.727, 54.760],
  ["M9", 294.727, 60.760],
  ["M9", 328.327, 48.760],
  ["M9", 328.327, 54.760],
  ["M9", 328.327, 60.760],
  ["M9", 333.927, 48.760],
  ["M9", 333.927, 54.760],
  ["M9", 333.927, 60.760],
  ["M9", 367.527, 48.760],
  ["M9", 367.527, 54.760],
  ["M9", 367.527, 60.760],
  ["M9", 373.127, 48.760],
  ["M9", 373.127, 54.760],
  ["M9", 373.127, 60.760],
  ["M9", 378.727, 48.760],
  ["M9", 378.727, 54.760],
  ["M9", 378.727, 60.760],
  ["M9", 406.727, 48.760],
  ["M9", 406.727, 54.760],
  ["M9", 406.727, 60.760],
  ["M9", 412.327, 48.760],
  ["M9", 412.327, 54.760],
  ["M9", 412.327, 60.760],
  ["M9", 417.927, 48.760],
  ["M9", 417.927, 54.760],
  ["M9", 417.927, 60.760],
  ["M9", 445.927, 48.760],
  ["M9", 445.927, 54.760],
  ["M9", 445.927, 60.760],
  ["M9", 451.527, 48.760],
  ["M9", 451.527, 54.760],
  ["M9", 451.527, 60.760],
  ["M9", 457.127, 48.760],
  ["M9", 457.127, 54.760],
  ["M9", 457.127, 60.760],
  ["M9", 485.127, 48.760],
  ["M9", 485.127, 54.760],
  ["M9", 485.127, 60.760],
  ["M9", 490.727, 48.760],
  ["M9", 490.727, 54.760],
  ["M9", 490.727, 60.760],
  ["M9", 496.327, 48.760],
  ["M9", 496.327, 54.760],
  ["M9", 496.327, 60.760],
  ["M9", 9.127, 88.760],
  ["M9", 9.127, 94.760],
  ["M9", 9.127, 100.760],
  ["M9", 14.727, 88.760],
  ["M9", 14.727, 94.760],
  ["M9", 14.727, 100.760],
  ["M9", 48.327, 88.760],
  ["M9", 48.327, 94.760],
  ["M9", 48.327, 100.760],
  ["M9", 53.927, 88.760],
  ["M9", 53.927, 94.760],
  ["M9", 53.927, 100.760],
  ["M9", 87.527, 88.760],
  ["M9", 87.527, 94.760],
  ["M9", 87.527, 100.760],
  ["M9", 93.127, 88.760],
  ["M9", 93.127, 94.760],
  ["M9", 93.127, 100.760],
  ["M9", 98.727, 88.760],
  ["M9", 98.727, 94.760],
  ["M9", 98.727, 100.760],
  ["M9", 126.727, 88.760],
  ["M9", 126.727, 94.760],
  ["M9", 126.727, 100.760],
  ["M9", 132.327, 88.760],
  ["M9", 132.327, 94.760],
  ["M9", 132.327, 100.760],
  ["M9", 137.927, 88.760],
  ["M9", 137.927, 94.760],
  ["M9", 137.927, 100.760],
  ["M9", 165.927, 88.760],
  ["M9", 165.927, 94.760],
  ["M9", 165.927, 100.760],
  ["M9", 171.527, 88.760],
  ["M9", 171.527, 94.760],
  ["M9", 171.527, 100.760],
  ["M9", 177.127, 88.760],
  ["M9", 177.127, 94.760],
  ["M9", 177.127, 100.760],
  ["M9", 205.127, 88.760],
  ["M9", 205.127, 94.760],
  ["M9", 205.127, 100.760],
  ["M9", 210.727, 88.760],
  ["M9", 210.727, 94.760],
  ["M9", 210.727, 100.760],
  ["M9", 216.327, 88.760],
  ["M9", 216.327, 94.760],
  ["M9", 216.327, 100.760],
  ["M9", 249.927, 88.760],
  ["M9", 249.927, 94.760],
  ["M9", 249.927, 100.760],
  ["M9", 255.527, 88.760],
  ["M9", 255.527, 94.760],
  ["M9", 255.527, 100.760],
  ["M9", 289.127, 88.760],
  ["M9", 289.127, 94.760],
  ["M9", 289.127, 100.760],
  ["M9", 294.727, 88.760],
  ["M9", 294.727, 94.760],
  ["M9", 294.727, 100.760],
  ["M9", 328.327, 88.760],
  ["M9", 328.327, 94.760],
  ["M9", 328.327, 100.760],
  ["M9", 333.927, 88.760],
  ["M9", 333.927, 94.760],
  ["M9", 333.927, 100.760],
  ["M9", 367.527, 88.760],
  ["M9", 367.527, 94.760],
  ["M9", 367.527, 100.760],
  ["M9", 373.127, 88.760],
  ["M9", 373.127, 94.760],
  ["M9", 373.127, 100.760],
  ["M9", 378.727, 88.760],
  ["M9", 378.727, 94.760],
  ["M9", 378.727, 100.760],
  ["M9", 406.727, 88.760],
  ["M9", 406.727, 94.760],
  ["M9", 406.727, 100.760],
  ["M9", 412.327, 88.760],
  ["M9", 412.327, 94.760],
  ["M9", 412.327, 100.760],
  ["M9", 417.927, 88.760],
  ["M9", 417.927, 94.760],
  ["M9", 417.927, 100.760],
  ["M9", 445.927, 88.760],
  ["M9", 445.927, 94.760],
  ["M9", 445.927, 100.760],
  ["M9", 451.527, 88.760],
  ["M9", 451.527, 94.760],
  ["M9", 451.527, 100.760],
  ["M9", 457.127, 88.760],
  ["M9", 457.127, 94.760],
  ["M9", 457.127, 100.760],
  ["M9", 485.127, 88.760],
  ["M9", 485.127, 94.760],
  ["M9", 485.127, 100.760],
  ["M9", 490.727, 88.760],
  ["M9", 490.727, 94.760],
  ["M9", 490.727, 100.760],
  ["M9", 496.327, 88.760],
  ["M9", 496.327, 94.760],
  ["M9", 496.327, 100.760],
  ["M9", 9.127, 128.760],
  ["M9", 9.127, 134.760],
  ["M9", 9.127, 140.760],
  ["M9", 14.727, 128.760],
  ["M9", 14.727, 134.760],
  ["M9", 14.727, 140.760],
  ["M9", 48.327, 128.760],
  ["M9", 48.327, 134.760],
  ["M9", 48.327, 140.760],
  ["M9", 53.927, 128.760],
  ["M9", 53.927, 134.760],
  ["M9", 53.927, 140.760],
  ["M9", 87.527, 128.760],
  ["M9", 87.527, 134.760],
  ["M9", 87.527, 140.760],
  ["M9", 93.127, 128.760],
  ["M9", 93.127, 134.760],
  ["M9", 93.127, 140.760],
  ["M9", 98.727, 128.760],
  ["M9", 98.727, 134.760],
  ["M9", 98.727, 140.760],
  ["M9", 126.727, 128.760],
  ["M9", 126.727, 134.760],
  ["M9", 126.727, 140.760],
  ["M9", 132.327, 128.760],
  ["M9", 132.327, 134.760],
  ["M9", 132.327, 140.760],
  ["M9", 137.927, 128.760],
  ["M9", 137.927, 134.760],
  ["M9", 137.927, 140.760],
  ["M9", 165.927, 128.760],
  ["M9", 165.927, 134.760],
  ["M9", 165.927, 140.760],
  ["M9", 171.527, 128.760],
  ["M9", 171.527, 134.760],
  ["M9", 171.527, 140.760],
  ["M9", 177.127, 128.760],
  ["M9", 177.127, 134.760],
  ["M9", 177.127, 140.760],
  ["M9", 205.127, 128.760],
  ["M9", 205.127, 134.760],
  ["M9", 205.127, 140.760],
  ["M9", 210.727, 128.760],
  ["M9", 210.727, 134.760],
  ["M9", 210.727, 140.760],
  ["M9", 216.327, 128.760],
  ["M9", 216.327, 134.760],
  ["M9", 216.327, 140.760],
  ["M9", 249.927, 128.760],
  ["M9", 249.927, 134.760],
  ["M9", 249.927, 140.760],
  ["M9", 255.527, 128.760],
  ["M9", 255.527, 134.760],
  ["M9", 255.527, 140.760],
  ["M9", 289.127, 128.760],
  ["M9", 289.127, 134.760],
  ["M9", 289.127, 140.760],
  ["M9", 294.727, 128.760],
  ["M9", 294.727, 134.760],
  ["M9", 294.727, 140.760],
  ["M9", 328.327, 128.760],
  ["M9", 328.327, 134.760],
  ["M9", 328.327, 140.760],
  ["M9", 333.927, 128.760],
  ["M9", 333.927, 134.760],
  ["M9", 333.927, 140.760],
  ["M9", 367.527, 128.760],
  ["M9", 367.527, 134.760],
  ["M9", 367.527, 140.760],
  ["M9", 373.127, 128.760],
  ["M9", 373.127, 134.760],
  ["M9", 373.127, 140.760],
  ["M9", 378.727, 128.760],
  ["M9", 378.727, 134.760],
  ["M9", 378.727, 140.760],
  ["M9", 406.727, 128.760],
  ["M9", 406.727, 134.760],
  ["M9", 406.727, 140.760],
  ["M9", 412.327, 128.760],
  ["M9", 412.327, 134.760],
  ["M9", 412.327, 140.760],
  ["M9", 417.927, 128.760],
  ["M9", 417.927, 134.760],
  ["M9", 417.927, 140.760],
  ["M9", 445.927, 128.760],
  ["M9", 445.927, 134.760],
  ["M9", 445.927, 140.760],
  ["M9", 451.527, 128.760],
  ["M9", 451.527, 134.760],
  ["M9", 451.527, 140.760],
  ["M9", 457.127, 128.760],
  ["M9", 457.127, 134.760],
  ["M9", 457.127, 140.760],
  ["M9", 485.127, 128.760],
  ["M9", 485.127, 134.760],
  ["M9", 485.127, 140.760],
  ["M9", 490.727, 128.760],
  ["M9", 490.727, 134.760],
  ["M9", 490.727, 140.760],
  ["M9", 496.327, 128.760],
  ["M9", 496.327, 134.760],
  ["M9", 496.327, 140.760],
  ["M9", 9.127, 168.760],
  ["M9", 9.127, 174.760],
  ["M9", 9.127, 180.760],
  ["M9", 14.727, 168.760],
  ["M9", 14.727, 174.760],
  ["M9", 14.727, 180.760],
  ["M9", 48.327, 168.760],
  ["M9", 48.327, 174.760],
  ["M9", 48.327, 180.760],
  ["M9", 53.927, 168.760],
  ["M9", 53.927, 174.760],
  ["M9", 53.927, 180.760],
  ["M9", 87.527, 168.760],
  ["M9", 87.527, 174.760],
  ["M9", 87.527, 180.760],
  ["M9", 93.127, 168.760],
  ["M9", 93.127, 174.760],
  ["M9", 93.127, 180.760],
  ["M9", 98.727, 168.760],
  ["M9", 98.727, 174.760],
  ["M9", 98.727, 180.760],
  ["M9", 126.727, 168.760],
  ["M9", 126.727, 174.760],
  ["M9", 126.727, 180.760],
  ["M9", 132.327, 168.760],
  ["M9", 132.327, 174.760],
  ["M9", 132.327, 180.760],
  ["M9", 137.927, 168.760],
  ["M9", 137.927, 174.760],
  ["M9", 137.927, 180.760],
  ["M9", 165.927, 168.760],
  ["M9", 165.927, 174.760],
  ["M9", 165.927, 180.760],
  ["M9", 171.527, 168.760],
  ["M9", 171.527, 174.760],
  ["M9", 171.527, 180.760],
  ["M9", 177.127, 168.760],
  ["M9", 177.127, 174.760],
  ["M9", 177.127, 180.760],
  ["M9", 205.127, 168.760],
  ["M9", 205.127, 174.760],
  ["M9", 205.127, 180.760],
  ["M9", 210.727, 168.760],
  ["M9", 210.727, 174.760],
  ["M9", 210.727, 180.760],
  ["M9", 216.327, 168.760],
  ["M9", 216.327, 174.760],
  ["M9", 216.327, 180.760],
  ["M9", 249.927, 168.760],
  ["M9", 249.927, 174.760],
  ["M9", 249.927, 180.760],
  ["M9", 255.527, 168.760],
  ["M9", 255.527, 174.760],
  ["M9", 255.527, 180.760],
  ["M9", 289.127, 168.760],
  ["M9", 289.127, 174.760],
  ["M9", 289.127, 180.760],
  ["M9", 294.727, 168.760],
  ["M9", 294.727, 174.760],
  ["M9", 294.727, 180.760],
  ["M9", 328.327, 168.760],
  ["M9", 328.327, 174.760],
  ["M9", 328.327, 180.760],
  ["M9", 333.927, 168.760],
  ["M9", 333.927, 174.760],
  ["M9", 333.927, 180.760],
  ["M9", 367.527, 168.760],
  ["M9", 367.527, 174.760],
  ["M9", 367.527, 180.760],
  ["M9", 373.127, 168.760],
  ["M9", 373.127, 174.760],
  ["M9", 373.127, 180.760],
  ["M9", 378.727, 168.760],
  ["M9", 378.727, 174.760],
  ["M9", 378.727, 180.760],
  ["M9", 406.727, 168.760],
  ["M9", 406.727, 174.760],
  ["M9", 406.727, 180.760],
  ["M9", 412.327, 168.760],
  ["M9", 412.327, 174.760],
  ["M9", 412.327, 180.760],
  ["M9", 417.927, 168.760],
  ["M9", 417.927, 174.760],
  ["M9", 417.927, 180.760],
  ["M9", 445.927, 168.760],
  ["M9", 445.927, 174.760],
  ["M9", 445.927, 180.760],
  ["M9", 451.527, 168.760],
  ["M9", 451.527, 174.760],
  ["M9", 451.527, 180.760],
  ["M9", 457.127, 168.760],
  ["M9", 457.127, 174.760],
  ["M9", 457.127, 180.760],
  ["M9", 485.127, 168.760],
  ["M9", 485.127, 174.760],
  ["M9", 485.127, 180.760],
  ["M9", 490.727, 168.760],
  ["M9", 490.727, 174.760],
  ["M9", 490.727, 180.760],
  ["M9", 496.327, 168.760],
  ["M9", 496.327, 174.760],
  ["M9", 496.327, 180.760],
]
sources.VSS = [
  ["M9", 28.727, 28.760],
  ["M9", 28.727, 34.760],
  ["M9", 28.727, 40.760],
  ["M9", 34.327, 28.760],
  ["M9", 34.327, 34.760],
  ["M9", 34.327, 40.760],
  ["M9", 67.927, 28.760],
  ["M9", 67.927, 34.760],
  ["M9", 67.927, 40.760],
  ["M9", 73.527, 28.760],
  ["M9", 73.527, 34.760],
  ["M9", 73.527, 40.760],
  ["M9", 79.127, 28.760],
  ["M9", 79.127, 34.760],
  ["M9", 79.127, 40.760],
  ["M9", 107.127, 28.760],
  ["M9", 107.127, 34.760],
  ["M9", 107.127, 40.760],
  ["M9", 112.727, 28.760],
  ["M9", 112.727, 34.760],
  ["M9", 112.727, 40.760],
  ["M9", 118.327, 28.760],
  ["M9", 118.327, 34.760],
  ["M9", 118.327, 40.760],
  ["M9", 146.327, 28.760],
  ["M9", 146.327, 34.760],
  ["M9", 146.327, 40.760],
  ["M9", 151.927, 28.760],
  ["M9", 151.927, 34.760],
  ["M9", 151.927, 40.760],
  ["M9", 157.527, 28.760],
  ["M9", 157.527, 34.760],
  ["M9", 157.527, 40.760],
  ["M9", 185.527, 28.760],
  ["M9", 185.527, 34.760],
  ["M9", 185.527, 40.760],
  ["M9", 191.127, 28.760],
  ["M9", 191.127, 34.760],
  ["M9", 191.127, 40.760],
  ["M9", 196.727, 28.760],
  ["M9", 196.727, 34.760],
  ["M9", 196.727, 40.760],
  ["M9", 230.327, 28.760],
  ["M9", 230.327, 34.760],
  ["M9", 230.327, 40.760],
  ["M9", 235.927, 28.760],
  ["M9", 235.927, 34.760],
  ["M9", 235.927, 40.760],
  ["M9", 269.527, 28.760],
  ["M9", 269.527, 34.760],
  ["M9", 269.527, 40.760],
  ["M9", 275.127, 28.760],
  ["M9", 275.127, 34.760],
  ["M9", 275.127, 40.760],
  ["M9", 308.727, 28.760],
  ["M9", 308.727, 34.760],
  ["M9", 308.727, 40.760],
  ["M9", 314.327, 28.760],
  ["M9", 314.327, 34.760],
  ["M9", 314.327, 40.760],
  ["M9", 347.927, 28.760],
  ["M9", 347.927, 34.760],
  ["M9", 347.927, 40.760],
  ["M9", 353.527, 28.760],
  ["M9", 353.527, 34.760],
  ["M9", 353.527, 40.760],
  ["M9", 359.127, 28.760],
  ["M9", 359.127, 34.760],
  ["M9", 359.127, 40.760],
  ["M9", 387.127, 28.760],
  ["M9", 387.127, 34.760],
  ["M9", 387.127, 40.760],
  ["M9", 392.727, 28.760],
  ["M9", 392.727, 34.760],
  ["M9", 392.727, 40.760],
  ["M9", 398.327, 28.760],
  ["M9", 398.327, 34.760],
  ["M9", 398.327, 40.760],
  ["M9", 426.327, 28.760],
  ["M9", 426.327, 34.760],
  ["M9", 426.327, 40.760],
  ["M9", 431.927, 28.760],
  ["M9", 431.927, 34.760],
  ["M9", 431.927, 40.760],
  ["M9", 437.527, 28.760],
  ["M9", 437.527, 34.760],
  ["M9", 437.527, 40.760],
  ["M9", 465.527, 28.760],
  ["M9", 465.527, 34.760],
  ["M9", 465.527, 40.760],
  ["M9", 471.127, 28.760],
  ["M9", 471.127, 34.760],
  ["M9", 471.127, 40.760],
  ["M9", 476.727, 28.760],
  ["M9", 476.727, 34.760],
  ["M9", 476.727, 40.760],
  ["M9", 510.327, 28.760],
  ["M9", 510.327, 34.760],
  ["M9", 510.327, 40.760],
  ["M9", 515.927, 28.760],
  ["M9", 515.927, 34.760],
  ["M9", 515.927, 40.760],
  ["M9", 28.727, 68.760],
  ["M9", 28.727, 74.760],
  ["M9", 28.727, 80.760],
  ["M9", 34.327, 68.760],
  ["M9", 34.327, 74.760],
  ["M9", 34.327, 80.760],
  ["M9", 67.927, 68.760],
  ["M9", 67.927, 74.760],
  ["M9", 67.927, 80.760],
  ["M9", 73.527, 68.760],
  ["M9", 73.527, 74.760],
  ["M9", 73.527, 80.760],
  ["M9", 79.127, 68.760],
  ["M9", 79.127, 74.760],
  ["M9", 79.127, 80.760],
  ["M9", 107.127, 68.760],
  ["M9", 107.127, 74.760],
  ["M9", 107.127, 80.760],
  ["M9", 112.727, 68.760],
  ["M9", 112.727, 74.760],
  ["M9", 112.727, 80.760],
  ["M9", 118.327, 68.760],
  ["M9", 118.327, 74.760],
  ["M9", 118.327, 80.760],
  ["M9", 146.327, 68.760],
  ["M9", 146.327, 74.760],
  ["M9", 146.327, 80.760],
  ["M9", 151.927, 68.760],
  ["M9", 151.927, 74.760],
  ["M9", 151.927, 80.760],
  ["M9", 157.527, 68.760],
  ["M9", 157.527, 74.760],
  ["M9", 157.527, 80.760],
  ["M9", 185.527, 68.760],
  ["M9", 185.527, 74.760],
  ["M9", 185.527, 80.760],
  ["M9", 191.127, 68.760],
  ["M9", 191.127, 74.760],
  ["M9", 191.127, 80.760],
  ["M9", 196.727, 68.760],
  ["M9", 196.727, 74.760],
  ["M9", 196.727, 80.760],
  ["M9", 230.327, 68.760],
  ["M9", 230.327, 74.760],
  ["M9", 230.327, 80.760],
  ["M9", 235.927, 68.760],
  ["M9", 235.927, 74.760],
  ["M9", 235.927, 80.760],
  ["M9", 269.527, 68.760],
  ["M9", 269.527, 74.760],
  ["M9", 269.527, 80.760],
  ["M9", 275.127, 68.760],
  ["M9", 275.127, 74.760],
  ["M9", 275.127, 80.760],
  ["M9", 308.727, 68.760],
  ["M9", 308.727, 74.760],
  ["M9", 308.727, 80.760],
  ["M9", 314.327, 68.760],
  ["M9", 314.327, 74.760],
  ["M9", 314.327, 80.760],
  ["M9", 347.927, 68.760],
  ["M9", 347.927, 74.760],
  ["M9", 347.927, 80.760],
  ["M9", 353.527, 68.760],
  ["M9", 353.527, 74.760],
  ["M9", 353.527, 80.760],
  ["M9", 359.127, 68.760],
  ["M9", 359.127, 74.760],
  ["M9", 359.127, 80.760],
  ["M9", 387.127, 68.760],
  ["M9", 387.127, 74.760],
  ["M9", 387.127, 80.760],
  ["M9", 392.727, 68.760],
  ["M9", 392.727, 74.760],
  ["M9", 392.727, 80.760],
  ["M9", 398.327, 68.760],
  ["M9", 398.327, 74.760],
  ["M9", 398.327, 80.760],
  ["M9", 426.327, 68.760],
  ["M9", 426.327, 74.760],
  ["M9", 426.327, 80.760],
  ["M9", 431.927, 68.760],
  ["M9", 431.927, 74.760],
  ["M9", 431.927, 80.760],
  ["M9", 437.527, 68.760],
  ["M9", 437.527, 74.760],
  ["M9", 437.527, 80.760],
  ["M9", 465.527, 68.760],
  ["M9", 465.527, 74.760],
  ["M9", 465.527, 80.760],
  ["M9", 471.127, 68.760],
  ["M9", 471.127, 74.760],
  ["M9", 471.127, 80.760],
  ["M9", 476.727, 68.760],
  ["M9", 476.727, 74.760],
  ["M9", 476.727, 80.760],
  ["M9", 510.327, 68.760],
  ["M9", 510.327, 74.760],
  ["M9", 510.327, 80.760],
  ["M9", 515.927, 68.760],
  ["M9", 515.927, 74.760],
  ["M9", 515.927, 80.760],
  ["M9", 28.727, 108.760],
  ["M9", 28.727, 114.760],
  ["M9", 28.727, 120.760],
  ["M9", 34.327, 108.760],
  ["M9", 34.327, 114.760],
  ["M9", 34.327, 120.760],
  ["M9", 67.927, 108.760],
  ["M9", 67.927, 114.760],
  ["M9", 67.927, 120.760],
  ["M9", 73.527, 108.760],
  ["M9", 73.527, 114.760],
  ["M9", 73.527, 120.760],
  ["M9", 79.127, 108.760],
  ["M9", 79.127, 114.760],
  ["M9", 79.127, 120.760],
  ["M9", 107.127, 108.760],
  ["M9", 107.127, 114.760],
  ["M9", 107.127, 120.760],
  ["M9", 112.727, 108.760],
  ["M9", 112.727, 114.760],
  ["M9", 112.727, 120.760],
  ["M9", 118.327, 108.760],
  ["M9", 118.327, 114.760],
  ["M9", 118.327, 120.760],
  ["M9", 146.327, 108.760],
  ["M9", 146.327, 114.760],
  ["M9", 146.327, 120.760],
  ["M9", 151.927, 108.760],
  ["M9", 151.927, 114.760],
  ["M9", 151.927, 120.760],
  ["M9", 157.527, 108.760],
  ["M9", 157.527, 114.760],
  ["M9", 157.527, 120.760],
  ["M9", 185.527, 108.760],
  ["M9", 185.527, 114.760],
  ["M9", 185.527, 120.760],
  ["M9", 191.127, 108.760],
  ["M9", 191.127, 114.760],
  ["M9", 191.127, 120.760],
  ["M9", 196.727, 108.760],
  ["M9", 196.727, 114.760],
  ["M9", 196.727, 120.760],
  ["M9", 230.327, 108.760],
  ["M9", 230.327, 114.760],
  ["M9", 230.327, 120.760],
  ["M9", 235.927, 108.760],
  ["M9", 235.927, 114.760],
  ["M9", 235.927, 120.760],
  ["M9", 269.527, 108.760],
  ["M9", 269.527, 114.760],
  ["M9", 269.527, 120.760],
  ["M9", 275.127, 108.760],
  ["M9", 275.127, 114.760],
  ["M9", 275.127, 120.760],
  ["M9", 308.727, 108.760],
  ["M9", 308.727, 114.760],
  ["M9", 308.727, 120.760],
  ["M9", 314.327, 108.760],
  ["M9", 314.327, 114.760],
  ["M9", 314.327, 120.760],
  ["M9", 347.927, 108.760],
  ["M9", 347.927, 114.760],
  ["M9", 347.927, 120.760],
  ["M9", 353.527, 108.760],
  ["M9", 353.527, 114.760],
  ["M9", 353.527, 120.760],
  ["M9", 359.127, 108.760],
  ["M9", 359.127, 114.760],
  ["M9", 359.127, 120.760],
  ["M9", 387.127, 108.760],
  ["M9", 387.127, 114.760],
  ["M9", 387.127, 120.760],
  ["M9", 392.727, 108.760],
  ["M9", 392.727, 114.760],
  ["M9", 392.727, 120.760],
  ["M9", 398.327, 108.760],
  ["M9", 398.327, 114.760],
  ["M9", 398.327, 120.760],
  ["M9", 426.327, 108.760],
  ["M9", 426.327, 114.760],
  ["M9", 426.327, 120.760],
  ["M9", 431.927, 108.760],
  ["M9", 431.927, 114.760],
  ["M9", 431.927, 120.760],
  ["M9", 437.527, 108.760],
  ["M9", 437.527, 114.760],
  ["M9", 437.527, 120.760],
  ["M9", 465.527, 108.760],
  ["M9", 465.527, 114.760],
  ["M9", 465.527, 120.760],
  ["M9", 471.127, 108.760],
  ["M9", 471.127, 114.760],
  ["M9", 471.127, 120.760],
  ["M9", 476.727, 108.760],
  ["M9", 476.727, 114.760],
  ["M9", 476.727, 120.760],
  ["M9", 510.327, 108.760],
  ["M9", 510.327, 114.760],
  ["M9", 510.327, 120.760],
  ["M9", 515.927, 108.760],
  ["M9", 515.927, 114.760],
  ["M9", 515.927, 120.760],
  ["M9", 28.727, 148.760],
  ["M9", 28.727, 154.760],
  ["M9", 28.727, 160.760],
  ["M9", 34.327, 148.760],
  ["M9", 34.327, 154.760],
  ["M9", 34.327, 160.760],
  ["M9", 67.927, 148.760],
  ["M9", 67.927, 154.760],
  ["M9", 67.927, 160.760],
  ["M9", 73.527, 148.760],
  ["M9", 73.527, 154.760],
  ["M9", 73.527, 160.760],
  ["M9", 79.127, 148.760],
  ["M9", 79.127, 154.760],
  ["M9", 79.127, 160.760],
  ["M9", 107.127, 148.760],
  ["M9", 107.127, 154.760],
  ["M9", 107.127, 160.760],
  ["M9", 112.727, 148.760],
  ["M9", 112.727, 154.760],
  ["M9", 112.727, 160.760],
  ["M9", 118.327, 148.760],
  ["M9", 118.327, 154.760],
  ["M9", 118.327, 160.760],
  ["M9", 146.327, 148.760],
  ["M9", 146.327, 154.760],
  ["M9", 146.327, 160.760],
  ["M9", 151.927, 148.760],
  ["M9", 151.927, 154.760],
  ["M9", 151.927, 160.760],
  ["M9", 157.527, 148.760],
  ["M9", 157.527, 154.760],
  ["M9", 157.527, 160.760],
  ["M9", 185.527, 148.760],
  ["M9", 185.527, 154.760],
  ["M9", 185.527, 160.760],
  ["M9", 191.127, 148.760],
  ["M9", 191.127, 154.760],
  ["M9", 191.127, 160.760],
  ["M9", 196.727, 148.760],
  ["M9", 196.727, 154.760],
  ["M9", 196.727, 160.760],
  ["M9", 230.327, 148.760],
  ["M9", 230.327, 154.760],
  ["M9", 230.327, 160.760],
  ["M9", 235.927, 148.760],
  ["M9", 235.927, 154.760],
  ["M9", 235.927, 160.760],
  ["M9", 269.527, 148.760],
  ["M9", 269.527, 154.760],
  ["M9", 269.527, 160.760],
  ["M9", 275.127, 148.760],
  ["M9", 275.127, 154.760],
  ["M9", 275.127, 160.760],
  ["M9", 308.727, 148.760],
  ["M9", 308.727, 154.760],
  ["M9", 308.727, 160.760],
  ["M9", 314.327, 148.760],
  ["M9", 314.327, 154.760],
  ["M9", 314.327, 160.760],
  ["M9", 347.927, 148.760],
  ["M9", 347.927, 154.760],
  ["M9", 347.927, 160.760],
  ["M9", 353.527, 148.760],
  ["M9", 353.527, 154.760],
  ["M9", 353.527, 160.760],
  ["M9", 359.127, 148.760],
  ["M9", 359.127, 154.760],
  ["M9", 359.127, 160.760],
  ["M9", 387.127, 148.760],
  ["M9", 387.127, 154.760],
  ["M9", 387.127, 160.760],
  ["M9", 392.727, 148.760],
  ["M9", 392.727, 154.760],
  ["M9", 392.727, 160.760],
  ["M9", 398.327, 148.760],
  ["M9", 398.327, 154.760],
  ["M9", 398.327, 160.760],
  ["M9", 426.327, 148.760],
  ["M9", 426.327, 154.760],
  ["M9", 426.327, 160.760],
  ["M9", 431.927, 148.760],
  ["M9", 431.927, 154.760],
  ["M9", 431.927, 160.760],
  ["M9", 437.527, 148.760],
  ["M9", 437.527, 154.760],
  ["M9", 437.527, 160.760],
  ["M9", 465.527, 148.760],
  ["M9", 465.527, 154.760],
  ["M9", 465.527, 160.760],
  ["M9", 471.127, 148.760],
  ["M9", 471.127, 154.760],
  ["M9", 471.127, 160.760],
  ["M9", 476.727, 148.760],
  ["M9", 476.727, 154.760],
  ["M9", 476.727, 160.760],
  ["M9", 510.327, 148.760],
  ["M9", 510.327, 154.760],
  ["M9", 510.327, 160.760],
  ["M9", 515.927, 148.760],
  ["M9", 515.927, 154.760],
  ["M9", 515.927, 160.760],
  ["M9", 28.727, 188.760],
  ["M9", 28.727, 194.760],
  ["M9", 28.727, 200.760],
  ["M9", 34.327, 188.760],
  ["M9", 34.327, 194.760],
  ["M9", 34.327, 200.760],
  ["M9", 67.927, 188.760],
  ["M9", 67.927, 194.760],
  ["M9", 67.927, 200.760],
  ["M9", 73.527, 188.760],
  ["M9", 73.527, 194.760],
  ["M9", 73.527, 200.760],
  ["M9", 79.127, 188.760],
  ["M9", 79.127, 194.760],
  ["M9", 79.127, 200.760],
  ["M9", 107.127, 188.760],
  ["M9", 107.127, 194.760],
  ["M9", 107.127, 200.760],
  ["M9", 112.727, 188.760],
  ["M9", 112.727, 194.760],
  ["M9", 112.727, 200.760],
  ["M9", 118.327, 188.760],
  ["M9", 118.327, 194.760],
  ["M9", 118.327, 200.760],
  ["M9", 146.327, 188.760],
  ["M9", 146.327, 194.760],
  ["M9", 146.327, 200.760],
  ["M9", 151.927, 188.760],
  ["M9", 151.927, 194.760],
  ["M9", 151.927, 200.760],
  ["M9", 157.527, 188.760],
  ["M9", 157.527, 194.760],
  ["M9", 157.527, 200.760],
  ["M9", 185.527, 188.760],
  ["M9", 185.527, 194.760],
  ["M9", 185.527, 200.760],
  ["M9", 191.127, 188.760],
  ["M9", 191.127, 194.760],
  ["M9", 191.127, 200.760],
  ["M9", 196.727, 188.760],
  ["M9", 196.727, 194.760],
  ["M9", 196.727, 200.760],
  ["M9", 230.327, 188.760],
  ["M9", 230.327, 194.760],
  ["M9", 230.327, 200.760],
  ["M9", 235.927, 188.760],
  ["M9", 235.927, 194.760],
  ["M9", 235.927, 200.760],
  ["M9", 269.527, 188.760],
  ["M9", 269.527, 194.760],
  ["M9", 269.527, 200.760],
  ["M9", 275.127, 188.760],
  ["M9", 275.127, 194.760],
  ["M9", 275.127, 200.760],
  ["M9", 308.727, 188.760],
  ["M9", 308.727, 194.760],
  ["M9", 308.727, 200.760],
  ["M9", 314.327, 188.760],
  ["M9", 314.327, 194.760],
  ["M9", 314.327, 200.760],
  ["M9", 347.927, 188.760],
  ["M9", 347.927, 194.760],
  ["M9", 347.927, 200.760],
  ["M9", 353.527, 188.760],
  ["M9", 353.527, 194.760],
  ["M9", 353.527, 200.760],
  ["M9", 359.127, 188.760],
  ["M9", 359.127, 194.760],
  ["M9", 359.127, 200.760],
  ["M9", 387.127, 188.760],
  ["M9", 387.127, 194.760],
  ["M9", 387.127, 200.760],
  ["M9", 392.727, 188.760],
  ["M9", 392.727, 194.760],
  ["M9", 392.727, 200.760],
  ["M9", 398.327, 188.760],
  ["M9", 398.327, 194.760],
  ["M9", 398.327, 200.760],
  ["M9", 426.327, 188.760],
  ["M9", 426.327, 194.760],
  ["M9", 426.327, 200.760],
  ["M9", 431.927, 188.760],
  ["M9", 431.927, 194.760],
  ["M9", 431.927, 200.760],
  ["M9", 437.527, 188.760],
  ["M9", 437.527, 194.760],
  ["M9", 437.527, 200.760],
  ["M9", 465.527, 188.760],
  ["M9", 465.527, 194.760],
  ["M9", 465.527, 200.760],
  ["M9", 471.127, 188.760],
  ["M9", 471.127, 194.760],
  ["M9", 471.127, 200.760],
  ["M9", 476.727, 188.760],
  ["M9", 476.727, 194.760],
  ["M9", 476.727, 200.760],
  ["M9", 510.327, 188.760],
  ["M9", 510.327, 194.760],
  ["M9", 510.327, 200.760],
  ["M9", 515.927, 188.760],
  ["M9", 515.927, 194.760],
  ["M9", 515.927, 200.760],
]
