# ============================================================================
# tasu_top.toml : top sign-off configuration
# ============================================================================

include = "signoff/tasu_top.limits.toml"
design  = "designs/tasu_top.json"

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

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
sdc  = ["constraints/tasu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tasu_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the array has other pins than its LEF, so the project's
# own model stands in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "tasu_slice"
lef  = "build/slice/views/tasu_slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/views/tasu_slice.SS.lib", typical = "build/slice/views/tasu_slice.TT.lib", fast = "build/slice/views/tasu_slice.FF.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The drop analysis feeds the grid at the bumps: three points on each M9 strap
# under a bump pad, as the power grid stage writes them to
# build/top/reports/4_pdn.bumps.toml. They follow the die size and the bump
# array, and are copied from there again whenever either changes.
[power]
sources.VDD = [
  ["M9", 7.927, 8.760],
  ["M9", 7.927, 14.760],
  ["M9", 7.927, 20.760],
  ["M9", 15.927, 8.760],
  ["M9", 15.927, 14.760],
  ["M9", 15.927, 20.760],
  ["M9", 47.927, 8.760],
  ["M9", 47.927, 14.760],
  ["M9", 47.927, 20.760],
  ["M9", 55.927, 8.760],
  ["M9", 55.927, 14.760],
  ["M9", 55.927, 20.760],
  ["M9", 87.927, 8.760],
  ["M9", 87.927, 14.760],
  ["M9", 87.927, 20.760],
  ["M9", 95.927, 8.760],
  ["M9", 95.927, 14.760],
  ["M9", 95.927, 20.760],
  ["M9", 127.927, 8.760],
  ["M9", 127.927, 14.760],
  ["M9", 127.927, 20.760],
  ["M9", 135.927, 8.760],
  ["M9", 135.927, 14.760],
  ["M9", 135.927, 20.760],
  ["M9", 167.927, 8.760],
  ["M9", 167.927, 14.760],
  ["M9", 167.927, 20.760],
  ["M9", 175.927, 8.760],
  ["M9", 175.927, 14.760],
  ["M9", 175.927, 20.760],
  ["M9", 207.927, 8.760],
  ["M9", 207.927, 14.760],
  ["M9", 207.927, 20.760],
  ["M9", 215.927, 8.760],
  ["M9", 215.927, 14.760],
  ["M9", 215.927, 20.760],
  ["M9", 247.927, 8.760],
  ["M9", 247.927, 14.760],
  ["M9", 247.927, 20.760],
  ["M9", 255.927, 8.760],
  ["M9", 255.927, 14.760],
  ["M9", 255.927, 20.760],
  ["M9", 287.927, 8.760],
  ["M9", 287.927, 14.760],
  ["M9", 287.927, 20.760],
  ["M9", 295.927, 8.760],
  ["M9", 295.927, 14.760],
  ["M9", 295.927, 20.760],
  ["M9", 327.927, 8.760],
  ["M9", 327.927, 14.760],
  ["M9", 327.927, 20.760],
  ["M9", 335.927, 8.760],
  ["M9", 335.927, 14.760],
  ["M9", 335.927, 20.760],
  ["M9", 367.927, 8.760],
  ["M9", 367.927, 14.760],
  ["M9", 367.927, 20.760],
  ["M9", 375.927, 8.760],
  ["M9", 375.927, 14.760],
  ["M9", 375.927, 20.760],
  ["M9", 407.927, 8.760],
  ["M9", 407.927, 14.760],
  ["M9", 407.927, 20.760],
  ["M9", 415.927, 8.760],
  ["M9", 415.927, 14.760],
  ["M9", 415.927, 20.760],
  ["M9", 447.927, 8.760],
  ["M9", 447.927, 14.760],
  ["M9", 447.927, 20.760],
  ["M9", 455.927, 8.760],
  ["M9", 455.927, 14.760],
  ["M9", 455.927, 20.760],
  ["M9", 487.927, 8.760],
  ["M9", 487.927, 14.760],
  ["M9", 487.927, 20.760],
  ["M9", 495.927, 8.760],
  ["M9", 495.927, 14.760],
  ["M9", 495.927, 20.760],
  ["M9", 7.927, 48.760],
  ["M9", 7.927, 54.760],
  ["M9", 7.927, 60.760],
  ["M9", 15.927, 48.760],
  ["M9", 15.927, 54.760],
  ["M9", 15.927, 60.760],
  ["M9", 47.927, 48.760],
  ["M9", 47.927, 54.760],
  ["M9", 47.927, 60.760],
  ["M9", 55.927, 48.760],
  ["M9", 55.927, 54.760],
  ["M9", 55.927, 60.760],
  ["M9", 87.927, 48.760],
  ["M9", 87.927, 54.760],
  ["M9", 87.927, 60.760],
  ["M9", 95.927, 48.760],
  ["M9", 95.927, 54.760],
  ["M9", 95.927, 60.760],
  ["M9", 127.927, 48.760],
  ["M9", 127.927, 54.760],
  ["M9", 127.927, 60.760],
  ["M9", 135.927, 48.760],
  ["M9", 135.927, 54.760],
  ["M9", 135.927, 60.760],
  ["M9", 167.927, 48.760],
  ["M9", 167.927, 54.760],
  ["M9", 167.927, 60.760],
  ["M9", 175.927, 48.760],
  ["M9", 175.927, 54.760],
  ["M9", 175.927, 60.760],
  ["M9", 207.927, 48.760],
  ["M9", 207.927, 54.760],
  ["M9", 207.927, 60.760],
  ["M9", 215.927, 48.760],
  ["M9", 215.927, 54.760],
  ["M9", 215.927, 60.760],
  ["M9", 247.927, 48.760],
  ["M9", 247.927, 54.760],
  ["M9", 247.927, 60.760],
  ["M9", 255.927, 48.760],
  ["M9", 255.927, 54.760],
  ["M9", 255.927, 60.760],
  ["M9", 287.927, 48.760],
  ["M9", 287.927, 54.760],
  ["M9", 287.927, 60.760],
  ["M9", 295.927, 48.760],
  ["M9", 295.927, 54.760],
  ["M9", 295.927, 60.760],
  ["M9", 327.927, 48.760],
  ["M9", 327.927, 54.760],
  ["M9", 327.927, 60.760],
  ["M9", 335.927, 48.760],
  ["M9", 335.927, 54.760],
  ["M9", 335.927, 60.760],
  ["M9", 367.927, 48.760],
  ["M9", 367.927, 54.760],
  ["M9", 367.927, 60.760],
  ["M9", 375.927, 48.760],
  ["M9", 375.927, 54.760],
  ["M9", 375.927, 60.760],
  ["M9", 407.927, 48.760],
  ["M9", 407.927, 54.760],
  ["M9", 407.927, 60.760],
  ["M9", 415.927, 48.760],
  ["M9", 415.927, 54.760],
  ["M9", 415.927, 60.760],
  ["M9", 447.927, 48.760],
  ["M9", 447.927, 54.760],
  ["M9", 447.927, 60.760],
  ["M9", 455.927, 48.760],
  ["M9", 455.927, 54.760],
  ["M9", 455.927, 60.760],
  ["M9", 487.927, 48.760],
  ["M9", 487.927, 54.760],
  ["M9", 487.927, 60.760],
  ["M9", 495.927, 48.760],
  ["M9", 495.927, 54.760],
  ["M9", 495.927, 60.760],
  ["M9", 7.927, 88.760],
  ["M9", 7.927, 94.760],
  ["M9", 7.927, 100.760],
  ["M9", 15.927, 88.760],
  ["M9", 15.927, 94.760],
  ["M9", 15.927, 100.760],
  ["M9", 47.927, 88.760],
  ["M9", 47.927, 94.760],
  ["M9", 47.927, 100.760],
  ["M9", 55.927, 88.760],
  ["M9", 55.927, 94.760],
  ["M9", 55.927, 100.760],
  ["M9", 87.927, 88.760],
  ["M9", 87.927, 94.760],
  ["M9", 87.927, 100.760],
  ["M9", 95.927, 88.760],
  ["M9", 95.927, 94.760],
  ["M9", 95.927, 100.760],
  ["M9", 127.927, 88.760],
  ["M9", 127.927, 94.760],
  ["M9", 127.927, 100.760],
  ["M9", 135.927, 88.760],
  ["M9", 135.927, 94.760],
  ["M9", 135.927, 100.760],
  ["M9", 167.927, 88.760],
  ["M9", 167.927, 94.760],
  ["M9", 167.927, 100.760],
  ["M9", 175.927, 88.760],
  ["M9", 175.927, 94.760],
  ["M9", 175.927, 100.760],
  ["M9", 207.927, 88.760],
  ["M9", 207.927, 94.760],
  ["M9", 207.927, 100.760],
  ["M9", 215.927, 88.760],
  ["M9", 215.927, 94.760],
  ["M9", 215.927, 100.760],
  ["M9", 247.927, 88.760],
  ["M9", 247.927, 94.760],
  ["M9", 247.927, 100.760],
  ["M9", 255.927, 88.760],
  ["M9", 255.927, 94.760],
  ["M9", 255.927, 100.760],
  ["M9", 287.927, 88.760],
  ["M9", 287.927, 94.760],
  ["M9", 287.927, 100.760],
  ["M9", 295.927, 88.760],
  ["M9", 295.927, 94.760],
  ["M9", 295.927, 100.760],
  ["M9", 327.927, 88.760],
  ["M9", 327.927, 94.760],
  ["M9", 327.927, 100.760],
  ["M9", 335.927, 88.760],
  ["M9", 335.927, 94.760],
  ["M9", 335.927, 100.760],
  ["M9", 367.927, 88.760],
  ["M9", 367.927, 94.760],
  ["M9", 367.927, 100.760],
  ["M9", 375.927, 88.760],
  ["M9", 375.927, 94.760],
  ["M9", 375.927, 100.760],
  ["M9", 407.927, 88.760],
  ["M9", 407.927, 94.760],
  ["M9", 407.927, 100.760],
  ["M9", 415.927, 88.760],
  ["M9", 415.927, 94.760],
  ["M9", 415.927, 100.760],
  ["M9", 447.927, 88.760],
  ["M9", 447.927, 94.760],
  ["M9", 447.927, 100.760],
  ["M9", 455.927, 88.760],
  ["M9", 455.927, 94.760],
  ["M9", 455.927, 100.760],
  ["M9", 487.927, 88.760],
  ["M9", 487.927, 94.760],
  ["M9", 487.927, 100.760],
  ["M9", 495.927, 88.760],
  ["M9", 495.927, 94.760],
  ["M9", 495.927, 100.760],
  ["M9", 7.927, 128.760],
  ["M9", 7.927, 134.760],
  ["M9", 7.927, 140.760],
  ["M9", 15.927, 128.760],
  ["M9", 15.927, 134.760],
  ["M9", 15.927, 140.760],
  ["M9", 47.927, 128.760],
  ["M9", 47.927, 134.760],
  ["M9", 47.927, 140.760],
  ["M9", 55.927, 128.760],
  ["M9", 55.927, 134.760],
  ["M9", 55.927, 140.760],
  ["M9", 87.927, 128.760],
  ["M9", 87.927, 134.760],
  ["M9", 87.927, 140.760],
  ["M9", 95.927, 128.760],
  ["M9", 95.927, 134.760],
  ["M9", 95.927, 140.760],
  ["M9", 127.927, 128.760],
  ["M9", 127.927, 134.760],
  ["M9", 127.927, 140.760],
  ["M9", 135.927, 128.760],
  ["M9", 135.927, 134.760],
  ["M9", 135.927, 140.760],
  ["M9", 167.927, 128.760],
  ["M9", 167.927, 134.760],
  ["M9", 167.927, 140.760],
  ["M9", 175.927, 128.760],
  ["M9", 175.927, 134.760],
  ["M9", 175.927, 140.760],
  ["M9", 207.927, 128.760],
  ["M9", 207.927, 134.760],
  ["M9", 207.927, 140.760],
  ["M9", 215.927, 128.760],
  ["M9", 215.927, 134.760],
  ["M9", 215.927, 140.760],
  ["M9", 247.927, 128.760],
  ["M9", 247.927, 134.760],
  ["M9", 247.927, 140.760],
  ["M9", 255.927, 128.760],
  ["M9", 255.927, 134.760],
  ["M9", 255.927, 140.760],
  ["M9", 287.927, 128.760],
  ["M9", 287.927, 134.760],
  ["M9", 287.927, 140.760],
  ["M9", 295.927, 128.760],
  ["M9", 295.927, 134.760],
  ["M9", 295.927, 140.760],
  ["M9", 327.927, 128.760],
  ["M9", 327.927, 134.760],
  ["M9", 327.927, 140.760],
  ["M9", 335.927, 128.760],
  ["M9", 335.927, 134.760],
  ["M9", 335.927, 140.760],
  ["M9", 367.927, 128.760],
  ["M9", 367.927, 134.760],
  ["M9", 367.927, 140.760],
  ["M9", 375.927, 128.760],
  ["M9", 375.927, 134.760],
  ["M9", 375.927, 140.760],
  ["M9", 407.927, 128.760],
  ["M9", 407.927, 134.760],
  ["M9", 407.927, 140.760],
  ["M9", 415.927, 128.760],
  ["M9", 415.927, 134.760],
  ["M9", 415.927, 140.760],
  ["M9", 447.927, 128.760],
  ["M9", 447.927, 134.760],
  ["M9", 447.927, 140.760],
  ["M9", 455.927, 128.760],
  ["M9", 455.927, 134.760],
  ["M9", 455.927, 140.760],
  ["M9", 487.927, 128.760],
  ["M9", 487.927, 134.760],
  ["M9", 487.927, 140.760],
  ["M9", 495.927, 128.760],
  ["M9", 495.927, 134.760],
  ["M9", 495.927, 140.760],
  ["M9", 7.927, 168.760],
  ["M9", 7.927, 174.760],
  ["M9", 7.927, 180.760],
  ["M9", 15.927, 168.760],
  ["M9", 15.927, 174.760],
  ["M9", 15.927, 180.760],
  ["M9", 47.927, 168.760],
  ["M9", 47.927, 174.760],
  ["M9", 47.927, 180.760],
  ["M9", 55.927, 168.760],
  ["M9", 55.927, 174.760],
  ["M9", 55.927, 180.760],
  ["M9", 87.927, 168.760],
  ["M9", 87.927, 174.760],
  ["M9", 87.927, 180.760],
  ["M9", 95.927, 168.760],
  ["M9", 95.927, 174.760],
  ["M9", 95.927, 180.760],
  ["M9", 127.927, 168.760],
  ["M9", 127.927, 174.760],
  ["M9", 127.927, 180.760],
  ["M9", 135.927, 168.760],
  ["M9", 135.927, 174.760],
  ["M9", 135.927, 180.760],
  ["M9", 167.927, 168.760],
  ["M9", 167.927, 174.760],
  ["M9", 167.927, 180.760],
  ["M9", 175.927, 168.760],
  ["M9", 175.927, 174.760],
  ["M9", 175.927, 180.760],
  ["M9", 207.927, 168.760],
  ["M9", 207.927, 174.760],
  ["M9", 207.927, 180.760],
  ["M9", 215.927, 168.760],
  ["M9", 215.927, 174.760],
  ["M9", 215.927, 180.760],
  ["M9", 247.927, 168.760],
  ["M9", 247.927, 174.760],
  ["M9", 247.927, 180.760],
  ["M9", 255.927, 168.760],
  ["M9", 255.927, 174.760],
  ["M9", 255.927, 180.760],
  ["M9", 287.927, 168.760],
  ["M9", 287.927, 174.760],
  ["M9", 287.927, 180.760],
  ["M9", 295.927, 168.760],
  ["M9", 295.927, 174.760],
  ["M9", 295.927, 180.760],
  ["M9", 327.927, 168.760],
  ["M9", 327.927, 174.760],
  ["M9", 327.927, 180.760],
  ["M9", 335.927, 168.760],
  ["M9", 335.927, 174.760],
  ["M9", 335.927, 180.760],
  ["M9", 367.927, 168.760],
  ["M9", 367.927, 174.760],
  ["M9", 367.927, 180.760],
  ["M9", 375.927, 168.760],
  ["M9", 375.927, 174.760],
  ["M9", 375.927, 180.760],
  ["M9", 407.927, 168.760],
  ["M9", 407.927, 174.760],
  ["M9", 407.927, 180.760],
  ["M9", 415.927, 168.760],
  ["M9", 415.927, 174.760],
  ["M9", 415.927, 180.760],
  ["M9", 447.927, 168.760],
  ["M9", 447.927, 174.760],
  ["M9", 447.927, 180.760],
  ["M9", 455.927, 168.760],
  ["M9", 455.927, 174.760],
  ["M9", 455.927, 180.760],
  ["M9", 487.927, 168.760],
  ["M9", 487.927, 174.760],
  ["M9", 487.927, 180.760],
  ["M9", 495.927, 168.760],
  ["M9", 495.927, 174.760],
  ["M9", 495.927, 180.760],
]
sources.VSS = [
  ["M9", 27.927, 28.760],
  ["M9", 27.927, 34.760],
  ["M9", 27.927, 40.760],
  ["M9", 35.927, 28.760],
  ["M9", 35.927, 34.760],
  ["M9", 35.927, 40.760],
  ["M9", 67.927, 28.760],
  ["M9", 67.927, 34.760],
  ["M9", 67.927, 40.760],
  ["M9", 75.927, 28.760],
  ["M9", 75.927, 34.760],
  ["M9", 75.927, 40.760],
  ["M9", 107.927, 28.760],
  ["M9", 107.927, 34.760],
  ["M9", 107.927, 40.760],
  ["M9", 115.927, 28.760],
  ["M9", 115.927, 34.760],
  ["M9", 115.927, 40.760],
  ["M9", 147.927, 28.760],
  ["M9", 147.927, 34.760],
  ["M9", 147.927, 40.760],
  ["M9", 155.927, 28.760],
  ["M9", 155.927, 34.760],
  ["M9", 155.927, 40.760],
  ["M9", 187.927, 28.760],
  ["M9", 187.927, 34.760],
  ["M9", 187.927, 40.760],
  ["M9", 195.927, 28.760],
  ["M9", 195.927, 34.760],
  ["M9", 195.927, 40.760],
  ["M9", 227.927, 28.760],
  ["M9", 227.927, 34.760],
  ["M9", 227.927, 40.760],
  ["M9", 235.927, 28.760],
  ["M9", 235.927, 34.760],
  ["M9", 235.927, 40.760],
  ["M9", 267.927, 28.760],
  ["M9", 267.927, 34.760],
  ["M9", 267.927, 40.760],
  ["M9", 275.927, 28.760],
  ["M9", 275.927, 34.760],
  ["M9", 275.927, 40.760],
  ["M9", 307.927, 28.760],
  ["M9", 307.927, 34.760],
  ["M9", 307.927, 40.760],
  ["M9", 315.927, 28.760],
  ["M9", 315.927, 34.760],
  ["M9", 315.927, 40.760],
  ["M9", 347.927, 28.760],
  ["M9", 347.927, 34.760],
  ["M9", 347.927, 40.760],
  ["M9", 355.927, 28.760],
  ["M9", 355.927, 34.760],
  ["M9", 355.927, 40.760],
  ["M9", 387.927, 28.760],
  ["M9", 387.927, 34.760],
  ["M9", 387.927, 40.760],
  ["M9", 395.927, 28.760],
  ["M9", 395.927, 34.760],
  ["M9", 395.927, 40.760],
  ["M9", 427.927, 28.760],
  ["M9", 427.927, 34.760],
  ["M9", 427.927, 40.760],
  ["M9", 435.927, 28.760],
  ["M9", 435.927, 34.760],
  ["M9", 435.927, 40.760],
  ["M9", 467.927, 28.760],
  ["M9", 467.927, 34.760],
  ["M9", 467.927, 40.760],
  ["M9", 475.927, 28.760],
  ["M9", 475.927, 34.760],
  ["M9", 475.927, 40.760],
  ["M9", 507.927, 28.760],
  ["M9", 507.927, 34.760],
  ["M9", 507.927, 40.760],
  ["M9", 515.927, 28.760],
  ["M9", 515.927, 34.760],
  ["M9", 515.927, 40.760],
  ["M9", 27.927, 68.760],
  ["M9", 27.927, 74.760],
  ["M9", 27.927, 80.760],
  ["M9", 35.927, 68.760],
  ["M9", 35.927, 74.760],
  ["M9", 35.927, 80.760],
  ["M9", 67.927, 68.760],
  ["M9", 67.927, 74.760],
  ["M9", 67.927, 80.760],
  ["M9", 75.927, 68.760],
  ["M9", 75.927, 74.760],
  ["M9", 75.927, 80.760],
  ["M9", 107.927, 68.760],
  ["M9", 107.927, 74.760],
  ["M9", 107.927, 80.760],
  ["M9", 115.927, 68.760],
  ["M9", 115.927, 74.760],
  ["M9", 115.927, 80.760],
  ["M9", 147.927, 68.760],
  ["M9", 147.927, 74.760],
  ["M9", 147.927, 80.760],
  ["M9", 155.927, 68.760],
  ["M9", 155.927, 74.760],
  ["M9", 155.927, 80.760],
  ["M9", 187.927, 68.760],
  ["M9", 187.927, 74.760],
  ["M9", 187.927, 80.760],
  ["M9", 195.927, 68.760],
  ["M9", 195.927, 74.760],
  ["M9", 195.927, 80.760],
  ["M9", 227.927, 68.760],
  ["M9", 227.927, 74.760],
  ["M9", 227.927, 80.760],
  ["M9", 235.927, 68.760],
  ["M9", 235.927, 74.760],
  ["M9", 235.927, 80.760],
  ["M9", 267.927, 68.760],
  ["M9", 267.927, 74.760],
  ["M9", 267.927, 80.760],
  ["M9", 275.927, 68.760],
  ["M9", 275.927, 74.760],
  ["M9", 275.927, 80.760],
  ["M9", 307.927, 68.760],
  ["M9", 307.927, 74.760],
  ["M9", 307.927, 80.760],
  ["M9", 315.927, 68.760],
  ["M9", 315.927, 74.760],
  ["M9", 315.927, 80.760],
  ["M9", 347.927, 68.760],
  ["M9", 347.927, 74.760],
  ["M9", 347.927, 80.760],
  ["M9", 355.927, 68.760],
  ["M9", 355.927, 74.760],
  ["M9", 355.927, 80.760],
  ["M9", 387.927, 68.760],
  ["M9", 387.927, 74.760],
  ["M9", 387.927, 80.760],
  ["M9", 395.927, 68.760],
  ["M9", 395.927, 74.760],
  ["M9", 395.927, 80.760],
  ["M9", 427.927, 68.760],
  ["M9", 427.927, 74.760],
  ["M9", 427.927, 80.760],
  ["M9", 435.927, 68.760],
  ["M9", 435.927, 74.760],
  ["M9", 435.927, 80.760],
  ["M9", 467.927, 68.760],
  ["M9", 467.927, 74.760],
  ["M9", 467.927, 80.760],
  ["M9", 475.927, 68.760],
  ["M9", 475.927, 74.760],
  ["M9", 475.927, 80.760],
  ["M9", 507.927, 68.760],
  ["M9", 507.927, 74.760],
  ["M9", 507.927, 80.760],
  ["M9", 515.927, 68.760],
  ["M9", 515.927, 74.760],
  ["M9", 515.927, 80.760],
  ["M9", 27.927, 108.760],
  ["M9", 27.927, 114.760],
  ["M9", 27.927, 120.760],
  ["M9", 35.927, 108.760],
  ["M9", 35.927, 114.760],
  ["M9", 35.927, 120.760],
  ["M9", 67.927, 108.760],
  ["M9", 67.927, 114.760],
  ["M9", 67.927, 120.760],
  ["M9", 75.927, 108.760],
  ["M9", 75.927, 114.760],
  ["M9", 75.927, 120.760],
  ["M9", 107.927, 108.760],
  ["M9", 107.927, 114.760],
  ["M9", 107.927, 120.760],
  ["M9", 115.927, 108.760],
  ["M9", 115.927, 114.760],
  ["M9", 115.927, 120.760],
  ["M9", 147.927, 108.760],
  ["M9", 147.927, 114.760],
  ["M9", 147.927, 120.760],
  ["M9", 155.927, 108.760],
  ["M9", 155.927, 114.760],
  ["M9", 155.927, 120.760],
  ["M9", 187.927, 108.760],
  ["M9", 187.927, 114.760],
  ["M9", 187.927, 120.760],
  ["M9", 195.927, 108.760],
  ["M9", 195.927, 114.760],
  ["M9", 195.927, 120.760],
  ["M9", 227.927, 108.760],
  ["M9", 227.927, 114.760],
  ["M9", 227.927, 120.760],
  ["M9", 235.927, 108.760],
  ["M9", 235.927, 114.760],
  ["M9", 235.927, 120.760],
  ["M9", 267.927, 108.760],
  ["M9", 267.927, 114.760],
  ["M9", 267.927, 120.760],
  ["M9", 275.927, 108.760],
  ["M9", 275.927, 114.760],
  ["M9", 275.927, 120.760],
  ["M9", 307.927, 108.760],
  ["M9", 307.927, 114.760],
  ["M9", 307.927, 120.760],
  ["M9", 315.927, 108.760],
  ["M9", 315.927, 114.760],
  ["M9", 315.927, 120.760],
  ["M9", 347.927, 108.760],
  ["M9", 347.927, 114.760],
  ["M9", 347.927, 120.760],
  ["M9", 355.927, 108.760],
  ["M9", 355.927, 114.760],
  ["M9", 355.927, 120.760],
  ["M9", 387.927, 108.760],
  ["M9", 387.927, 114.760],
  ["M9", 387.927, 120.760],
  ["M9", 395.927, 108.760],
  ["M9", 395.927, 114.760],
  ["M9", 395.927, 120.760],
  ["M9", 427.927, 108.760],
  ["M9", 427.927, 114.760],
  ["M9", 427.927, 120.760],
  ["M9", 435.927, 108.760],
  ["M9", 435.927, 114.760],
  ["M9", 435.927, 120.760],
  ["M9", 467.927, 108.760],
  ["M9", 467.927, 114.760],
  ["M9", 467.927, 120.760],
  ["M9", 475.927, 108.760],
  ["M9", 475.927, 114.760],
  ["M9", 475.927, 120.760],
  ["M9", 507.927, 108.760],
  ["M9", 507.927, 114.760],
  ["M9", 507.927, 120.760],
  ["M9", 515.927, 108.760],
  ["M9", 515.927, 114.760],
  ["M9", 515.927, 120.760],
  ["M9", 27.927, 148.760],
  ["M9", 27.927, 154.760],
  ["M9", 27.927, 160.760],
  ["M9", 35.927, 148.760],
  ["M9", 35.927, 154.760],
  ["M9", 35.927, 160.760],
  ["M9", 67.927, 148.760],
  ["M9", 67.927, 154.760],
  ["M9", 67.927, 160.760],
  ["M9", 75.927, 148.760],
  ["M9", 75.927, 154.760],
  ["M9", 75.927, 160.760],
  ["M9", 107.927, 148.760],
  ["M9", 107.927, 154.760],
  ["M9", 107.927, 160.760],
  ["M9", 115.927, 148.760],
  ["M9", 115.927, 154.760],
  ["M9", 115.927, 160.760],
  ["M9", 147.927, 148.760],
  ["M9", 147.927, 154.760],
  ["M9", 147.927, 160.760],
  ["M9", 155.927, 148.760],
  ["M9", 155.927, 154.760],
  ["M9", 155.927, 160.760],
  ["M9", 187.927, 148.760],
  ["M9", 187.927, 154.760],
  ["M9", 187.927, 160.760],
  ["M9", 195.927, 148.760],
  ["M9", 195.927, 154.760],
  ["M9", 195.927, 160.760],
  ["M9", 227.927, 148.760],
  ["M9", 227.927, 154.760],
  ["M9", 227.927, 160.760],
  ["M9", 235.927, 148.760],
  ["M9", 235.927, 154.760],
  ["M9", 235.927, 160.760],
  ["M9", 267.927, 148.760],
  ["M9", 267.927, 154.760],
  ["M9", 267.927, 160.760],
  ["M9", 275.927, 148.760],
  ["M9", 275.927, 154.760],
  ["M9", 275.927, 160.760],
  ["M9", 307.927, 148.760],
  ["M9", 307.927, 154.760],
  ["M9", 307.927, 160.760],
  ["M9", 315.927, 148.760],
  ["M9", 315.927, 154.760],
  ["M9", 315.927, 160.760],
  ["M9", 347.927, 148.760],
  ["M9", 347.927, 154.760],
  ["M9", 347.927, 160.760],
  ["M9", 355.927, 148.760],
  ["M9", 355.927, 154.760],
  ["M9", 355.927, 160.760],
  ["M9", 387.927, 148.760],
  ["M9", 387.927, 154.760],
  ["M9", 387.927, 160.760],
  ["M9", 395.927, 148.760],
  ["M9", 395.927, 154.760],
  ["M9", 395.927, 160.760],
  ["M9", 427.927, 148.760],
  ["M9", 427.927, 154.760],
  ["M9", 427.927, 160.760],
  ["M9", 435.927, 148.760],
  ["M9", 435.927, 154.760],
  ["M9", 435.927, 160.760],
  ["M9", 467.927, 148.760],
  ["M9", 467.927, 154.760],
  ["M9", 467.927, 160.760],
  ["M9", 475.927, 148.760],
  ["M9", 475.927, 154.760],
  ["M9", 475.927, 160.760],
  ["M9", 507.927, 148.760],
  ["M9", 507.927, 154.760],
  ["M9", 507.927, 160.760],
  ["M9", 515.927, 148.760],
  ["M9", 515.927, 154.760],
  ["M9", 515.927, 160.760],
  ["M9", 27.927, 188.760],
  ["M9", 27.927, 194.760],
  ["M9", 27.927, 200.760],
  ["M9", 35.927, 188.760],
  ["M9", 35.927, 194.760],
  ["M9", 35.927, 200.760],
  ["M9", 67.927, 188.760],
  ["M9", 67.927, 194.760],
  ["M9", 67.927, 200.760],
  ["M9", 75.927, 188.760],
  ["M9", 75.927, 194.760],
  ["M9", 75.927, 200.760],
  ["M9", 107.927, 188.760],
  ["M9", 107.927, 194.760],
  ["M9", 107.927, 200.760],
  ["M9", 115.927, 188.760],
  ["M9", 115.927, 194.760],
  ["M9", 115.927, 200.760],
  ["M9", 147.927, 188.760],
  ["M9", 147.927, 194.760],
  ["M9", 147.927, 200.760],
  ["M9", 155.927, 188.760],
  ["M9", 155.927, 194.760],
  ["M9", 155.927, 200.760],
  ["M9", 187.927, 188.760],
  ["M9", 187.927, 194.760],
  ["M9", 187.927, 200.760],
  ["M9", 195.927, 188.760],
  ["M9", 195.927, 194.760],
  ["M9", 195.927, 200.760],
  ["M9", 227.927, 188.760],
  ["M9", 227.927, 194.760],
  ["M9", 227.927, 200.760],
  ["M9", 235.927, 188.760],
  ["M9", 235.927, 194.760],
  ["M9", 235.927, 200.760],
  ["M9", 267.927, 188.760],
  ["M9", 267.927, 194.760],
  ["M9", 267.927, 200.760],
  ["M9", 275.927, 188.760],
  ["M9", 275.927, 194.760],
  ["M9", 275.927, 200.760],
  ["M9", 307.927, 188.760],
  ["M9", 307.927, 194.760],
  ["M9", 307.927, 200.760],
  ["M9", 315.927, 188.760],
  ["M9", 315.927, 194.760],
  ["M9", 315.927, 200.760],
  ["M9", 347.927, 188.760],
  ["M9", 347.927, 194.760],
  ["M9", 347.927, 200.760],
  ["M9", 355.927, 188.760],
  ["M9", 355.927, 194.760],
  ["M9", 355.927, 200.760],
  ["M9", 387.927, 188.760],
  ["M9", 387.927, 194.760],
  ["M9", 387.927, 200.760],
  ["M9", 395.927, 188.760],
  ["M9", 395.927, 194.760],
  ["M9", 395.927, 200.760],
  ["M9", 427.927, 188.760],
  ["M9", 427.927, 194.760],
  ["M9", 427.927, 200.760],
  ["M9", 435.927, 188.760],
  ["M9", 435.927, 194.760],
  ["M9", 435.927, 200.760],
  ["M9", 467.927, 188.760],
  ["M9", 467.927, 194.760],
  ["M9", 467.927, 200.760],
  ["M9", 475.927, 188.760],
  ["M9", 475.927, 194.760],
  ["M9", 475.927, 200.760],
  ["M9", 507.927, 188.760],
  ["M9", 507.927, 194.760],
  ["M9", 507.927, 200.760],
  ["M9", 515.927, 188.760],
  ["M9", 515.927, 194.760],
  ["M9", 515.927, 200.760],
]
