# ============================================================================
# tasu_top_1500.toml : sign-off of the top of the 1.50 GHz grade
# ============================================================================

include = ["signoff/tasu_top_1500.limits.toml", "signoff/tasu_top.common.toml"]
name    = "tasu_top_1500"
design  = "designs/tasu_top_1500.json"

[vars]
constraints = "tasu_top_1500"
slice_dir   = "build/slice_1500"

[files]
synth = "build/top_1500/1_synth.v"
def   = "build/top_1500/final.def"
gds   = "build/top_1500/final.gds"

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------
# The grade is placed and routed anew inside the die and pins of the changed
# top of release 1.1, so that chip integration takes either grade in place.
[frozen]
start  = "build/eco1/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the abstract of release 1.1's top"
