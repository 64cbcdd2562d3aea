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
