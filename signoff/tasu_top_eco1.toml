# ============================================================================
# tasu_top_eco1.toml : sign-off of the top after metal-only change eco1
# ============================================================================

include = ["signoff/tasu_top.limits.toml", "signoff/tasu_top.common.toml"]
name    = "tasu_top_eco1"
design  = "designs/tasu_top_eco1.json"

# The netlist of synthesis is that of the patched sources. The layout is the
# released top's routed database with spare cells connected.

[vars]
constraints = "tasu_top"
slice_dir   = "build/slice"

[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ----------------------------------------------------------------------------
# Own run of the testbench
# ----------------------------------------------------------------------------
# minnormal (tests/gen_min_normal.py): blends whose results end near 2^-14,
# the smallest normal FP16. It is a run of the same testbench outside the
# bench's released list of twelve runs, with its vectors in tests/cases. The
# coverage and mutant checks take it in; gate simulation and a release don't.
[[extra_bench]]
top       = "tasu_tb"
files     = ["build/eco1/src/tb/tasu_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=minnormal"]

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The start is the released top as make rebuilds it. Base layers cover every
# cell's master, place and orientation, fill, taps and the spare cells too.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
reason = "eco1 connects spare cells on the released top's metal layers only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes the pins of five nets: the register's input, its old
# driver's net, the reset branch and the other input that the spare NOR2
# takes, and the spare cluster's tie net.
[[goal]]
figure = "nets_rerouted"
max = 5

# ----------------------------------------------------------------------------
# Faults in the project's own checks of the changed top
# ----------------------------------------------------------------------------
# Planted at a release, each in the sign-off's copy of the project and its
# build by tests/faults/plant.py, in the changed top's files. The check's own
# command must then fail and print the text under says, which it never prints
# on a clean build.
[[fault]]
name    = "scan_flush_tied_enable"
build   = "python3 tests/faults/plant.py eco1_scan_enable"
command = "env TOP_DIR=build/eco1 tools/scan_flush.sh top"
says    = "BENCH FAIL scan_flush chain"
needs   = ["build/eco1/final.v", "build/slice/final.v"]
release = true

# The released top's netlist in place of the changed one: the four-state reset
# check then reads the old pass limit, and the equivalence check finds the
# difference with the patched RTL.
[[fault]]
name    = "reset_xcheck_released_netlist"
build   = "python3 tests/faults/plant.py eco1_released_top"
command = "env SOURCE_ROOT=build/eco1/src PASS_LIMIT_RESET=16 tools/reset_xcheck.sh --netlist build/eco1"
says    = "BENCH FAIL reset_xcheck idle"
needs   = ["build/eco1/final.v", "build/top/final.v", "build/slice/final.v"]
release = true

[[fault]]
name    = "equiv_released_netlist"
build   = "python3 tests/faults/plant.py eco1_released_top"
command = "make --no-print-directory equiv-eco1"
says    = "NOT-EQUIVALENT at "
needs   = ["build/eco1/1_synth.v", "build/eco1/final.v", "build/top/final.v"]
release = true

[[fault]]
name    = "pin_alignment_raised_slice"
build   = "python3 tests/faults/plant.py eco1_slice_raised"
command = "scripts/pin_alignment.tcl build/eco1/final.def build/slice/views/tasu_slice.lef"
says    = "u_slice3 to u_slice4 frag: "
needs   = ["build/eco1/final.def"]
release = true

[[fault]]
name    = "cell_mix_slvt"
build   = "python3 tests/faults/plant.py eco1_slvt"
command = "scripts/cell_mix.tcl slice build/slice/final.def top build/eco1/final.def"
says    = "top SLVT cells: "
needs   = ["build/slice/final.def", "build/eco1/final.def"]
release = true

[[fault]]
name    = "flat_timing_unextracted_net"
build   = "python3 tests/faults/plant.py eco1_net_unextracted"
command = "scripts/flat_timing.tcl func build/eco1/final.v build/slice/final.v build/eco1/final.spef build/slice/final.spef"
says    = "loaded nets without parasitics: "
needs   = ["build/eco1/final.v", "build/eco1/final.spef", "build/slice/final.v", "build/slice/final.spef"]
release = true

[[fault]]
name    = "neighbour_skew_late_slice"
build   = "python3 tests/faults/plant.py eco1_late_slice_clock"
command = "scripts/flat_timing.tcl func build/eco1/final.v build/slice/final.v build/eco1/final.spef build/slice/final.spef"
says    = "worst neighbour skew: "
needs   = ["build/eco1/final.v", "build/eco1/final.spef", "build/slice/final.v", "build/slice/final.spef"]
release = true
