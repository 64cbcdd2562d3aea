# ============================================================================
# tasu_top.toml : top sign-off configuration
# ============================================================================

include = ["signoff/tasu_top.limits.toml", "signoff/tasu_top.common.toml"]
design  = "designs/tasu_top.json"


[vars]
constraints = "tasu_top"
slice_dir   = "build/slice"

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ----------------------------------------------------------------------------
# Own run of the testbench
# ----------------------------------------------------------------------------
# minnormal (tests/gen_min_normal.py): blends whose results end near 2^-14,
# the smallest normal FP16. It is a run of the same testbench outside the
# bench's released list of twelve runs, with its vectors in tests/cases. The
# coverage and mutant checks take it in; gate simulation and a release don't.
[[extra_bench]]
top       = "tasu_tb"
files     = ["tb/tasu_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=minnormal"]

# ----------------------------------------------------------------------------
# Faults in the project's own checks
# ----------------------------------------------------------------------------
# Planted at a release, each in the sign-off's copy of the project and its
# build by tests/faults/plant.py. The check's own command must then fail and
# print the text under says, which it never prints on a clean build.
[[fault]]
name    = "scan_flush_tied_enable"
build   = "python3 tests/faults/plant.py top_scan_enable"
command = "tools/scan_flush.sh top"
says    = "BENCH FAIL scan_flush chain"
needs   = ["build/top/final.v", "build/slice/final.v"]
release = true

[[fault]]
name    = "floorplan_flipped_array"
build   = "python3 tests/faults/plant.py top_array_flipped"
command = "scripts/check_floorplan.tcl top build/top/7_detail.def"
says    = "u_macro is MX"
needs   = ["build/top/7_detail.def"]
release = true

[[fault]]
name    = "pin_alignment_raised_slice"
build   = "python3 tests/faults/plant.py top_slice_raised"
command = "scripts/pin_alignment.tcl build/top/final.def build/slice/views/tasu_slice.lef"
says    = "u_slice3 to u_slice4 frag: "
needs   = ["build/top/final.def"]
release = true

[[fault]]
name    = "cell_mix_slvt"
build   = "python3 tests/faults/plant.py top_slvt"
command = "scripts/cell_mix.tcl slice build/slice/final.def top build/top/final.def"
says    = "top SLVT cells: "
needs   = ["build/slice/final.def", "build/top/final.def"]
release = true

# The flat timing reads both levels' final netlists and parasitics. Its
# slack rows carry no detail lines, so says holds the row up to the sign of
# the slack.
[[fault]]
name    = "flat_timing_slow_cells"
build   = "python3 tests/faults/plant.py slice_slow_cells"
command = "scripts/flat_timing.tcl func"
says    = "func setup WNS at ss             -"
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true

[[fault]]
name    = "flat_timing_late_leaf"
build   = "python3 tests/faults/plant.py slice_late_leaf"
command = "scripts/flat_timing.tcl func"
says    = "func hold WNS at ff              -"
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true

[[fault]]
name    = "flat_timing_late_leaf_shift"
build   = "python3 tests/faults/plant.py slice_late_leaf"
command = "scripts/flat_timing.tcl shift"
says    = "shift hold WNS at ff             -"
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true

[[fault]]
name    = "flat_timing_unextracted_net"
build   = "python3 tests/faults/plant.py top_net_unextracted"
command = "scripts/flat_timing.tcl func"
says    = "loaded nets without parasitics: "
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true

# The same with the net of a register whose name is an escaped identifier,
# which the report prints with backslashes before its brackets.
[[fault]]
name    = "flat_timing_unextracted_escaped_net"
build   = "python3 tests/faults/plant.py top_escaped_net_unextracted"
command = "scripts/flat_timing.tcl func"
says    = 'loaded nets without parasitics: u_tag_output.tag_quad\[0\]'
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true

[[fault]]
name    = "neighbour_skew_late_slice"
build   = "python3 tests/faults/plant.py late_slice_clock"
command = "scripts/flat_timing.tcl func"
says    = "worst neighbour skew: "
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true

[[fault]]
name    = "flow_gate_short_array_lead"
build   = "python3 tests/faults/plant.py top_array_lead"
command = "scripts/flow_gate.py top"
says    = "20.0 ps   MISS"
release = true

# The equivalence run takes the newest netlist of an unbroken run of stage
# outputs, so every stage database goes into the copy with its time stamp.
# Only a proved difference prints its point after NOT-EQUIVALENT. The swapped
# gate inside the logic can reach several outputs, so its point is left open.
[[fault]]
name    = "equiv_swapped_inputs"
build   = "python3 tests/faults/plant.py top_gate_inputs"
command = "make --no-print-directory equiv-top"
says    = "NOT-EQUIVALENT at "
needs   = ["build/top/1_synth.v", "build/top/*.odb", "build/top/final.v", "build/top/stages/*"]
release = true

[[fault]]
name    = "equiv_inverted_port"
build   = "python3 tests/faults/plant.py top_drain_inverted"
command = "make --no-print-directory equiv-top"
says    = "NOT-EQUIVALENT at drn_rgba[0]"
needs   = ["build/top/1_synth.v", "build/top/*.odb", "build/top/final.v", "build/top/stages/*"]
release = true

[[fault]]
name    = "bump_sources_moved_point"
build   = "python3 tests/faults/plant.py top_bump_moved"
command = "python3 scripts/bump_sources.py"
says    = "result: FAIL, 1 of 2 nets differ"
release = true

[[fault]]
name    = "idle_power_busy_idle"
build   = "python3 tests/faults/plant.py idle_as_load"
command = "scripts/idle_power.tcl"
says    = "idle to load ratio               100.0%"
needs   = ["build/power/activity/*", "build/power/netlists/*"]
release = true

# The workload did not see the swapped inputs of the equivalence fault, so the
# netlist run gets an inverted output bit.
[[fault]]
name    = "power_sim_inverted_output"
build   = "python3 tests/faults/plant.py top_drain_inverted"
command = "tools/power_sim.sh"
says    = "the workload does not pass on the netlists"
needs   = ["build/*/final.v", "build/*/final.spef"]
release = true
