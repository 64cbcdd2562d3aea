# ============================================================================
# tasu_slice.toml : slice sign-off configuration
# ============================================================================

include = "signoff/tasu_slice.limits.toml"
design  = "designs/tasu_slice.json"

[files]
synth = "build/slice/1_synth.v"
def   = "build/slice/final.def"
gds   = "build/slice/final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The layout swaps every flop for its scan twin and stitches the chains after
# synthesis. The RTL has the scan ports, with the outputs tied low.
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
sdc  = ["constraints/tasu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tasu_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays outside the slice, from the mean clock arrival. Inside the slice a
# chain hop gets 360 ps on the side that crosses it and 300 ps on the side at
# the west edge, an array read 534 ps, an array write 504 ps and the control
# ports 260 ps, in both modes. The position strap is a constant in the top and
# gets 50 ps outside.
[[timing.port]]
name      = ["frag_in_word*", "shd_in_word*", "drn_in_word*"]
modes     = ["func"]
input_ns  = [0.0, 0.414]

[[timing.port]]
name      = ["tag_in_word*"]
modes     = ["func"]
input_ns  = [0.0, 0.354]

[[timing.port]]
name      = ["frag_out_word*", "shd_out_word*", "drn_out_word*"]
modes     = ["func"]
output_ns = [0.0, 0.354]

[[timing.port]]
name      = ["tag_out_word*"]
modes     = ["func"]
output_ns = [0.0, 0.414]

[[timing.port]]
name      = ["*_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.180]

[[timing.port]]
name      = ["kd0_*", "kd1_*", "kt_*", "col0_*", "col1_*"]
modes     = ["func"]
output_ns = [0.0, 0.210]

[[timing.port]]
name      = ["rst_n", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.454]

[[timing.port]]
name      = ["slice_id*"]
modes     = ["func"]
input_ns  = [0.0, 0.050]

[[timing.port]]
name      = ["pass_found", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.454]

[[timing.port]]
name      = ["frag_in_word*", "shd_in_word*", "drn_in_word*"]
modes     = ["shift"]
input_ns  = [0.0, 9.700]

[[timing.port]]
name      = ["tag_in_word*"]
modes     = ["shift"]
input_ns  = [0.0, 9.640]

[[timing.port]]
name      = ["frag_out_word*", "shd_out_word*", "drn_out_word*"]
modes     = ["shift"]
output_ns = [0.0, 9.640]

[[timing.port]]
name      = ["tag_out_word*"]
modes     = ["shift"]
output_ns = [0.0, 9.700]

[[timing.port]]
name      = ["*_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 9.466]

[[timing.port]]
name      = ["kd0_*", "kd1_*", "kt_*", "col0_*", "col1_*"]
modes     = ["shift"]
output_ns = [0.0, 9.496]

[[timing.port]]
name      = ["rst_n", "scan_en", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 9.740]

[[timing.port]]
name      = ["slice_id*"]
modes     = ["shift"]
input_ns  = [0.0, 0.050]

[[timing.port]]
name      = ["pass_found", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 9.740]

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
