# ============================================================================
# tasu_slice.mk : slice settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_VTS              := LVT RVT
export BLOCK_LIB_FILES :=

# ----------------------------------------------------------------------------
# Libraries and layers in layout
# ----------------------------------------------------------------------------
PNR_VTS                := LVT RVT SLVT
export MACRO_LEFS      :=
export MACRO_LIB_FILES :=
export ROUTING_LAYERS  := M2-M6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core was sized at RTL freeze for 62% starting utilization at 2.5:1
# (specification, section 12) and stays at that size.
export CORE_WIDTH        := 51.084
export CORE_HEIGHT       := 127.710
export CORE_MARGIN       := 1.08
export PIN_SCRIPT        := flow/tasu_slice.pins.tcl
export TAP_CELL          := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE      := 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps as width, spacing, pitch and offset in um. The pin plan keeps the
# chain and array pins off their tracks.
export PDN_M5_STRAPS := 0.12 0.072 5.4 0.300
export PDN_M6_STRAPS := 0.288 0.096 5.4 0.513

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export PLACE_DENSITY := 0.70
export SETUP_MARGIN  := 0
export STITCH_STRIP  := 5.4

# Spare cells for metal-only changes, in clusters of SPARE_CELLS with one tie
# cell each, on a grid of SPARE_PITCH um (about 1% of the cell area)
export SPARE_CELLS   := $(addsuffix _ASAP7_75t_R,INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 \
                          NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1)
export SPARE_TIE     := TIELOx1_ASAP7_75t_R
export SPARE_PITCH   := 12.7
$(LEVEL_DIR)/5_place.odb: flow/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS     := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export HOLD_MARGIN     := 5

# ----------------------------------------------------------------------------
# Router violations left by detailed routing (ECO stage): rounds, and the
# reach in um around each marker of the nets that are routed again
# ----------------------------------------------------------------------------
export ECO_MARKER_ROUNDS := 3
export ECO_MARKER_WINDOW := 1.0

# ----------------------------------------------------------------------------
# Fill and hand-off
# ----------------------------------------------------------------------------
# Each gap takes a filler of its neighbours' threshold implant, so fillers of
# all three are given.
export FILL_CELLS     := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export PHYSICAL_CELLS := $(FILL_CELLS) $(TAP_CELL)
IMAGE_STAGE           := final
