# ============================================================================
# tasu_slice_1500.mk : slice settings of the 1.50 GHz grade
# ============================================================================
# Read after flow/tasu_slice.mk, whose settings stand unless changed here.
# The outline, pins and power grid are those of release 1.0.

# The grade's cells fill the released core to 65.5% after scan, and repair
# at 666 ps adds about seven points, so the placer's target density is set
# above the repaired figure (72.5%) rather than the release's 70%, under
# which the repaired placement came to 71.9%.
export PLACE_DENSITY := 0.74
