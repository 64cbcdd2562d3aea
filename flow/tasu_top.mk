# ============================================================================
# tasu_top.mk : top settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The slices are hardened blocks, read as the Liberty view of the placed slice
# at the slow corner, and the arrays come last because the first library sets
# the units.
SYNTH_VTS              := LVT RVT
export BLOCK_LIB_FILES  = $(SLICE_DIR)/views/tasu_slice.SS.lib $(ARRAY_LIB)

# ----------------------------------------------------------------------------
# Libraries and layers in layout
# ----------------------------------------------------------------------------
PNR_VTS                 := LVT RVT SLVT
export MACRO_LEFS        = $(SLICE_DIR)/views/tasu_slice.lef $(ARRAY_LEF)
export MACRO_LIB_FILES   = $(SLICE_DIR)/views/tasu_slice.SS.lib $(ARRAY_LIB)
export MACRO_FAST_LIB_FILES = $(SLICE_DIR)/views/tasu_slice.FF.lib $(ARRAY_FAST_LIB)
export ROUTING_LAYERS   := M2-M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sizes in um. The die was sized at RTL freeze from the slice row and its
# arrays at about 2.5:1 (specification, section 12) and stays at that size.
# The west column takes what the slice row leaves of the width. The east
# column is wide enough for rows of 14 um beside the slice halo, because
# shorter rows get no taps.
export BLOCK_PLAN        := flow/tasu_top.macros.tcl
export PIN_SCRIPT        := flow/tasu_top.pins.tcl
export DIE_WIDTH         := 523.854
export DIE_HEIGHT        := 209.52
export CORE_MARGIN       := 2.16
export EAST_COLUMN       := 17.3
export SLICE_CHANNEL     := 4.0
export ARRAY_GAP         := 4.0
export ARRAY_CHANNEL     := 4.32
export BLOCK_HALO        := 2.16
export BLOCK_HALO_Y      := 1.08
export ROW_MIN_WIDTH     := 14
export TAP_CELL          := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE      := 25
export MASK_FANOUT       := 8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps as width, spacing, pitch and offset in um. The M9 straps take their
# offset from the bump array, which is centred on the die. Each array draws
# 10.7 mW in the drop analysis (its kit view's 7.7 mW and the 3 mW of the
# limits) on 281 um2 at the die's top and bottom edges, so its M5 and M6
# straps are wider and twice as dense as the stock ones, and M8 and M9 stand
# at a 5.6 um pitch to carry the bumps' current to the array rows.
export PDN_GRID_SCRIPT := flow/tasu_top.pdn.tcl
export PDN_ARRAY_M5    := 0.216 0.072 1.0 0.5
export PDN_ARRAY_M6    := 0.544 0.096 2.7 1.5
export PDN_M7_STRAPS   := 0.544 2.156 5.4 1.0
export PDN_M8_STRAPS   := 1.6 1.2 5.6 2.0
export PDN_M9_STRAPS   := 1.6 1.2 5.6
export BUMP_PITCH      := 40
export BUMP_PAD        := 16

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export PLACE_DENSITY := 0.70
export SETUP_MARGIN  := 0
export STITCH_STRIP  := 5.4

# Spare cells for metal-only changes, in clusters of SPARE_CELLS with one tie
# cell each, on a grid of SPARE_PITCH um (about 1% of the top's own cell
# area). Grid points over the blocks and arrays get no cluster.
export SPARE_CELLS   := $(addsuffix _ASAP7_75t_R,INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 \
                          NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1)
export SPARE_TIE     := TIELOx1_ASAP7_75t_R
export SPARE_PITCH   := 28
$(LEVEL_DIR)/5_place.odb: flow/spares.tcl

# The electrical repair keeps 10% of each slew limit in hand, because the
# sign-off found the scan enable 2% over its limit where the flow saw none.
export SLEW_MARGIN   := 10

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS     := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export HOLD_MARGIN     := 5

# Hold is repaired after the tree and on extracted wires, not on the global
# routes, which put slice 7 18 ps early against the top's registers and so
# added 1,900 hold cells that the extracted layout did not need.
export GROUTE_HOLD_REPAIR := 0

# The arrays come off the clock before the tree and hang on it after, each
# group on a branch of its own that clocks it at least ARRAY_CLOCK_LEAD ps
# (slow corner) and ARRAY_CLOCK_FAST_LEAD ps (fast corner) ahead of its
# slice's registers. The slice's array port budgets allow up to 90 ps at SS.
export ARRAY_MASTER          := fakeregfile_128x64
export PRE_CTS_TCL           := flow/tasu_top.array_detach.tcl
export POST_CTS_TCL          := flow/tasu_top.array_clocks.tcl
export ARRAY_CLOCK_LEAD      := 40
export ARRAY_CLOCK_FAST_LEAD := 30
export ARRAY_CLOCK_ROUTE_MARGIN := 4
export ARRAY_CLOCK_BUFFER    := BUFx10_ASAP7_75t_L
export ARRAY_CLOCK_DELAYS    := BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# The global route stage sets the branches again on the routes and runs the
# electrical repair again, before its own repairs.
export POST_GLOBAL_ROUTE_TCL := flow/tasu_top.groute.tcl

# Every stage from the tree on reports the clock at the top's registers, at
# the slices' registers and at the arrays.
export LEVEL_REPORT_TCL      := flow/tasu_top.clock_report.tcl

# ----------------------------------------------------------------------------
# Router violations left by detailed routing (ECO stage): rounds, and the
# reach in um around each marker of the nets that are routed again
# ----------------------------------------------------------------------------
export ECO_MARKER_ROUNDS := 3
export ECO_MARKER_WINDOW := 1.0

# ----------------------------------------------------------------------------
# Routing and hand-off
# ----------------------------------------------------------------------------
IMAGE_STAGE := final
MACRO_GDS   := $(SLICE_DIR)/final.gds
export FILL_CELLS     := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export PHYSICAL_CELLS := $(FILL_CELLS) $(TAP_CELL)

# The arrays have no layout of their own and stay empty cells in the GDS.
export GDS_ALLOW_EMPTY := fakeregfile_.*

# ----------------------------------------------------------------------------
# Slice views and level scripts
# ----------------------------------------------------------------------------
# The slice's abstract comes from the same run as its slow view, and each
# other corner from a run of its own.
$(SLICE_DIR)/views/tasu_slice.lef: $(SLICE_DIR)/views/tasu_slice.SS.lib
	@test -f $@

$(LEVEL_DIR)/2_floorplan.odb: $(SLICE_DIR)/views/tasu_slice.lef
$(LEVEL_DIR)/8_cts.odb:       $(SLICE_DIR)/views/tasu_slice.FF.lib
$(LEVEL_DIR)/final.gds:       $(SLICE_DIR)/final.gds

$(LEVEL_DIR)/2_floorplan.odb: $(BLOCK_PLAN)
$(LEVEL_DIR)/4_pdn.odb:       $(PDN_GRID_SCRIPT)
$(LEVEL_DIR)/8_cts.odb:       $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/tasu_top.clock_arrival.tcl
$(LEVEL_DIR)/9_groute.odb:    $(POST_GLOBAL_ROUTE_TCL) flow/tasu_top.clock_arrival.tcl $(ELECTRICAL_REPAIR_TCL)
