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
# Own run of the testbench
# ----------------------------------------------------------------------------
# minnormal (tests/gen_min_normal.py): blends whose results end near 2^-14,
# the smallest normal FP16. It is a run of the same testbench outside the
# bench's released list of twelve runs, with its vectors in tests/cases. The
# coverage and mutant checks take it in; gate simulation and a release don't.
[[extra_bench]]
top       = "tasu_tb"
files     = [
  "build/slice_1500/src/models/fakeregfile_128x64.sv",
  "build/slice_1500/src/rtl/tasu_sram_128x64.sv",
  "build/slice_1500/src/rtl/tasu_reset.sv",
  "build/slice_1500/src/rtl/tasu_frag_input.sv",
  "build/slice_1500/src/rtl/tasu_pass_control.sv",
  "build/slice_1500/src/rtl/tasu_return_buffer.sv",
  "build/slice_1500/src/rtl/tasu_blend_issue.sv",
  "build/slice_1500/src/rtl/tasu_tag_output.sv",
  "build/slice_1500/src/rtl/tasu_east.sv",
  "build/slice_1500/src/rtl/tasu_top.sv",
  "build/slice_1500/src/tb/tasu_tb.sv",
]
timescale = "1ns/1ps"
plusargs  = ["+test=minnormal"]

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

# ----------------------------------------------------------------------------
# Faults in the project's own checks
# ----------------------------------------------------------------------------
# Planted at a release, each in the sign-off's copy of the project and its
# build by tests/faults/plant.py, in the grade's files. The check's own
# command must then fail and print the text under says, which it never prints
# on a clean build.
[[fault]]
name    = "scan_flush_tied_enable"
build   = "python3 tests/faults/plant.py slice_1500_scan_enable"
command = "env SLICE_DIR=build/slice_1500 tools/scan_flush.sh slice"
says    = "BENCH FAIL scan_flush chain"
needs   = ["build/slice_1500/final.v"]
release = true

[[fault]]
name    = "cell_mix_slvt"
build   = "python3 tests/faults/plant.py slice_1500_slvt"
command = "env GRADE=1500 scripts/cell_mix.tcl slice build/slice_1500/final.def"
says    = "slice SLVT cells: "
needs   = ["build/slice_1500/final.def"]
release = true

[[fault]]
name    = "cell_mix_hold_names"
build   = "python3 tests/faults/plant.py slice_1500_hold_names"
command = "env GRADE=1500 scripts/cell_mix.tcl slice build/slice_1500/final.def"
says    = "slice hold buffer area: "
needs   = ["build/slice_1500/final.def"]
release = true

# An SLVT scan flop on an array pin has the shortest clock to output, against
# which the array clock's lead at FF was derived.
[[fault]]
name    = "array_drivers_slvt"
build   = "python3 tests/faults/plant.py slice_1500_array_slvt"
command = "env GRADE=1500 scripts/array_drivers.tcl build/slice_1500/final.def"
says    = "SLVT registers on array pins: u_peel.select_best"
needs   = ["build/slice_1500/final.def"]
release = true

[[fault]]
name    = "flow_gate_negative_setup"
build   = "python3 tests/faults/plant.py slice_1500_setup"
command = "scripts/flow_gate.py slice_1500"
says    = "-5.0 ps   MISS"
release = true

[[fault]]
name    = "flow_gate_router_violation"
build   = "python3 tests/faults/plant.py slice_1500_router"
command = "scripts/flow_gate.py slice_1500"
says    = "router violations                 1      MISS"
release = true

# The equivalence run takes the newest netlist of an unbroken run of stage
# outputs, so every stage database goes into the copy with its time stamp,
# and the grade's patched sources with them.
[[fault]]
name    = "equiv_swapped_inputs"
build   = "python3 tests/faults/plant.py slice_1500_gate_inputs"
command = "make --no-print-directory equiv-slice_1500"
says    = "NOT-EQUIVALENT at "
needs   = ["build/slice_1500/1_synth.v", "build/slice_1500/*.odb", "build/slice_1500/final.v",
           "build/slice_1500/stages/*", "build/slice_1500/src/rtl/*"]
release = true

[[fault]]
name    = "equiv_inverted_port"
build   = "python3 tests/faults/plant.py slice_1500_drain_inverted"
command = "make --no-print-directory equiv-slice_1500"
says    = "NOT-EQUIVALENT at drn_out_word[0]"
needs   = ["build/slice_1500/1_synth.v", "build/slice_1500/*.odb", "build/slice_1500/final.v",
           "build/slice_1500/stages/*", "build/slice_1500/src/rtl/*"]
release = true
