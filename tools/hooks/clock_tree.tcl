# ============================================================================
# clock_tree.tcl : laypnr clock tree with a bound on skew
# ============================================================================
# Sourced by flow/cts.tcl. Without -max_skew laypnr spends skew on data paths,
# which moves the port registers away from the mean clock arrival that the
# port budgets count from. The bound of 20 ps keeps them well inside the
# sign-off window of 30 ps.

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew 20
