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
export BLOCK_LIB_FILES  = build/slice/views/tasu_slice.SS.lib $(ARRAY_LIB)

# ----------------------------------------------------------------------------
# Libraries and layers in layout
# ----------------------------------------------------------------------------
PNR_VTS                 := LVT RVT SLVT
export MACRO_LEFS        = build/slice/views/tasu_slice.lef $(ARRAY_LEF)
export MACRO_LIB_FILES   = build/slice/views/tasu_slice.SS.lib $(ARRAY_LIB)
export ROUTING_LAYERS   := M2-M7
