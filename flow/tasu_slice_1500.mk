# ============================================================================
# tasu_slice_1500.mk : slice settings of the 1.50 GHz grade
# ============================================================================
# Read after flow/tasu_slice.mk, whose settings stand unless changed here.
# The outline, pins and power grid are those of release 1.0.
