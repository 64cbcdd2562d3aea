# ============================================================================
# tasu_slice_1500.toml : sign-off of the slice of the 1.50 GHz grade
# ============================================================================

include = "signoff/tasu_slice_1500.limits.toml"
name    = "tasu_slice_1500"
design  = "designs/tasu_slice_1500.json"

[files]
synth = "build/slice_1500/1_synth.v"
def   = "build/slice_1500/final.def"
gds   = "build/slice_1500/final.gds"

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------
# The grade is placed and routed anew inside the released slice's outline and
# pins, so that the top of either grade takes it in place.
[frozen]
start  = "build/slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the released slice's abstract"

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
sdc  = ["constraints/tasu_slice_1500.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tasu_slice_1500.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays outside the slice, from the mean clock arrival, at least the rest of
# the period after the slice's budgets of the grade (specification, section
# 14): 292 and 350 ps on the chain hops, 297 ps on array read data, 397 ps on
# array address and write data, 260 ps on the control ports. The position
# strap is a constant in the top and gets 50 ps outside.
[[timing.port]]
name      = ["frag_in_word*", "shd_in_word*", "drn_in_word*"]
modes     = ["func"]
input_ns  = [0.0, 0.374]

[[timing.port]]
name      = ["tag_in_word*"]
modes     = ["func"]
input_ns  = [0.0, 0.316]

[[timing.port]]
name      = ["frag_out_word*", "shd_out_word*", "drn_out_word*"]
modes     = ["func"]
output_ns = [0.0, 0.316]

[[timing.port]]
name      = ["tag_out_word*"]
modes     = ["func"]
output_ns = [0.0, 0.374]

[[timing.port]]
name      = ["*_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.369]

[[timing.port]]
name      = ["kd0_*", "kd1_*", "kt_*", "col0_*", "col1_*"]
modes     = ["func"]
output_ns = [0.0, 0.269]

[[timing.port]]
name      = ["rst_n", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.406]

[[timing.port]]
name      = ["slice_id*"]
modes     = ["func"]
input_ns  = [0.0, 0.050]

[[timing.port]]
name      = ["pass_found", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.406]

[[timing.port]]
name      = ["frag_in_word*", "shd_in_word*", "drn_in_word*"]
modes     = ["shift"]
input_ns  = [0.0, 9.708]

[[timing.port]]
name      = ["tag_in_word*"]
modes     = ["shift"]
input_ns  = [0.0, 9.650]

[[timing.port]]
name      = ["frag_out_word*", "shd_out_word*", "drn_out_word*"]
modes     = ["shift"]
output_ns = [0.0, 9.650]

[[timing.port]]
name      = ["tag_out_word*"]
modes     = ["shift"]
output_ns = [0.0, 9.708]

[[timing.port]]
name      = ["*_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 9.703]

[[timing.port]]
name      = ["kd0_*", "kd1_*", "kt_*", "col0_*", "col1_*"]
modes     = ["shift"]
output_ns = [0.0, 9.603]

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
