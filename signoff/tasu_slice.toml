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
# Own run of the testbench
# ----------------------------------------------------------------------------
# minnormal (tests/gen_min_normal.py): blends whose results end near 2^-14,
# the smallest normal FP16. It is a run of the same testbench outside the
# bench's released list of twelve runs, with its vectors in tests/cases. The
# coverage and mutant checks take it in; gate simulation and a release don't.
[[extra_bench]]
top       = "tasu_tb"
files     = [
  "models/fakeregfile_128x64.sv",
  "rtl/tasu_sram_128x64.sv",
  "rtl/tasu_reset.sv",
  "rtl/tasu_frag_input.sv",
  "rtl/tasu_pass_control.sv",
  "rtl/tasu_return_buffer.sv",
  "rtl/tasu_blend_issue.sv",
  "rtl/tasu_tag_output.sv",
  "rtl/tasu_east.sv",
  "rtl/tasu_top.sv",
  "tb/tasu_tb.sv",
]
timescale = "1ns/1ps"
plusargs  = ["+test=minnormal"]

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
# the west edge, array read data 300 ps, array address and write data 440 ps
# and the control ports 260 ps, in both modes (specification, section 11.4).
# The position strap is a constant in the top and gets 50 ps outside.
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
input_ns  = [0.0, 0.414]

[[timing.port]]
name      = ["kd0_*", "kd1_*", "kt_*", "col0_*", "col1_*"]
modes     = ["func"]
output_ns = [0.0, 0.274]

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
input_ns  = [0.0, 9.700]

[[timing.port]]
name      = ["kd0_*", "kd1_*", "kt_*", "col0_*", "col1_*"]
modes     = ["shift"]
output_ns = [0.0, 9.560]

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
# build by tests/faults/plant.py. The check's own command must then fail and
# print the text under says, which it never prints on a clean build.
[[fault]]
name    = "scan_flush_tied_enable"
build   = "python3 tests/faults/plant.py slice_scan_enable"
command = "tools/scan_flush.sh slice"
says    = "BENCH FAIL scan_flush chain"
needs   = ["build/slice/final.v"]
release = true

[[fault]]
name    = "floorplan_moved_chain_pin"
build   = "python3 tests/faults/plant.py slice_chain_pin"
command = "scripts/check_floorplan.tcl slice build/slice/7_detail.def"
says    = "chain pin pairs: frag_in_word"
needs   = ["build/slice/7_detail.def", "build/slice/2_floorplan.def"]
release = true

[[fault]]
name    = "floorplan_open_chain"
build   = "python3 tests/faults/plant.py slice_chain_open"
command = "scripts/check_floorplan.tcl slice build/slice/7_detail.def"
says    = "scan chains: scan_in"
needs   = ["build/slice/7_detail.def", "build/slice/2_floorplan.def"]
release = true

[[fault]]
name    = "cell_mix_slvt"
build   = "python3 tests/faults/plant.py slice_slvt"
command = "scripts/cell_mix.tcl slice build/slice/final.def"
says    = "slice SLVT cells: "
needs   = ["build/slice/final.def"]
release = true

[[fault]]
name    = "cell_mix_hold_names"
build   = "python3 tests/faults/plant.py slice_hold_names"
command = "scripts/cell_mix.tcl slice build/slice/final.def"
says    = "slice hold buffer area: "
needs   = ["build/slice/final.def"]
release = true

[[fault]]
name    = "flow_gate_negative_setup"
build   = "python3 tests/faults/plant.py slice_setup"
command = "scripts/flow_gate.py slice"
says    = "-5.0 ps   MISS"
release = true

[[fault]]
name    = "flow_gate_router_violation"
build   = "python3 tests/faults/plant.py slice_router"
command = "scripts/flow_gate.py slice"
says    = "router violations                 1      MISS"
release = true

# The equivalence run takes the newest netlist of an unbroken run of stage
# outputs, so every stage database goes into the copy with its time stamp.
# Only a proved difference prints its point after NOT-EQUIVALENT. The swapped
# gate inside the logic can reach several outputs, so its point is left open.
[[fault]]
name    = "equiv_swapped_inputs"
build   = "python3 tests/faults/plant.py slice_gate_inputs"
command = "make --no-print-directory equiv-slice"
says    = "NOT-EQUIVALENT at "
needs   = ["build/slice/1_synth.v", "build/slice/*.odb", "build/slice/final.v", "build/slice/stages/*"]
release = true

[[fault]]
name    = "equiv_inverted_port"
build   = "python3 tests/faults/plant.py slice_drain_inverted"
command = "make --no-print-directory equiv-slice"
says    = "NOT-EQUIVALENT at drn_out_word[0]"
needs   = ["build/slice/1_synth.v", "build/slice/*.odb", "build/slice/final.v", "build/slice/stages/*"]
release = true
