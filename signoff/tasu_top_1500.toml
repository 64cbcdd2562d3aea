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
# Own run of the testbench
# ----------------------------------------------------------------------------
# minnormal (tests/gen_min_normal.py): blends whose results end near 2^-14,
# the smallest normal FP16. It is a run of the same testbench outside the
# bench's released list of twelve runs, with its vectors in tests/cases. The
# coverage and mutant checks take it in; gate simulation and a release don't.
[[extra_bench]]
top       = "tasu_tb"
files     = ["build/top_1500/src/tb/tasu_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=minnormal"]

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------
# The grade is placed and routed anew inside the die and pins of the changed
# top of release 1.1, so that chip integration takes either grade in place.
[frozen]
start  = "build/eco1/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the abstract of release 1.1's top"

# ----------------------------------------------------------------------------
# Faults in the project's own checks of the grade's top
# ----------------------------------------------------------------------------
# Planted at a release, each in the sign-off's copy of the project and its
# build by tests/faults/plant.py, in the grade's files. The check's own
# command must then fail and print the text under says, which it never prints
# on a clean build.
[[fault]]
name    = "scan_flush_tied_enable"
build   = "python3 tests/faults/plant.py top_1500_scan_enable"
command = "env TOP_DIR=build/top_1500 SLICE_DIR=build/slice_1500 tools/scan_flush.sh top"
says    = "BENCH FAIL scan_flush chain"
needs   = ["build/top_1500/final.v", "build/slice_1500/final.v", "build/slice_1500/views/tasu_slice.lef"]
release = true

[[fault]]
name    = "pin_alignment_raised_slice"
build   = "python3 tests/faults/plant.py top_1500_slice_raised"
command = "env GRADE=1500 scripts/pin_alignment.tcl build/top_1500/final.def build/slice_1500/views/tasu_slice.lef"
says    = "u_slice3 to u_slice4 frag: "
needs   = ["build/top_1500/final.def", "build/slice_1500/views/tasu_slice.lef"]
release = true

[[fault]]
name    = "cell_mix_slvt"
build   = "python3 tests/faults/plant.py top_1500_slvt"
command = "env GRADE=1500 scripts/cell_mix.tcl slice build/slice_1500/final.def top build/top_1500/final.def"
says    = "top SLVT cells: "
needs   = ["build/slice_1500/final.def", "build/top_1500/final.def", "build/slice_1500/views/tasu_slice.lef"]
release = true

[[fault]]
name    = "flow_gate_array_lead"
build   = "python3 tests/faults/plant.py top_1500_array_lead"
command = "scripts/flow_gate.py top_1500"
says    = "array lead at FF               20.0 ps   MISS"
release = true

[[fault]]
name    = "flat_timing_unextracted_net"
build   = "python3 tests/faults/plant.py top_1500_net_unextracted"
command = "env TOP_SDC_NAME=tasu_top_1500 scripts/flat_timing.tcl func build/top_1500/final.v build/slice_1500/final.v build/top_1500/final.spef build/slice_1500/final.spef"
says    = "loaded nets without parasitics: "
needs   = ["build/top_1500/final.v", "build/top_1500/final.spef", "build/slice_1500/final.v", "build/slice_1500/final.spef"]
release = true

[[fault]]
name    = "neighbour_skew_late_slice"
build   = "python3 tests/faults/plant.py top_1500_late_slice_clock"
command = "env TOP_SDC_NAME=tasu_top_1500 scripts/flat_timing.tcl func build/top_1500/final.v build/slice_1500/final.v build/top_1500/final.spef build/slice_1500/final.spef"
says    = "worst neighbour skew: "
needs   = ["build/top_1500/final.v", "build/top_1500/final.spef", "build/slice_1500/final.v", "build/slice_1500/final.spef"]
release = true
