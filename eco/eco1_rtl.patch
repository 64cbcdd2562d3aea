# ============================================================================
# eco1_rtl.patch : pass limit of 16 after reset, RTL
# ============================================================================
# eco1 changes the reset value of the pass limit (PASS_LIMIT_RESET) from 8 to
# 16, which the 4-bit limit register holds as 0. Configuration words keep
# their meaning and timing. scripts/eco_source.sh applies this patch with
# patch -p1 to a copy of the released sources.

--- a/rtl/tasu_pkg.sv
+++ b/rtl/tasu_pkg.sv
@@ -26,7 +26,7 @@
   parameter int DRAIN_SLOT_GAP    = 4;
   parameter int BLEND_LOOP        = (BLEND_LANES == 2) ? 6 : 7;
   parameter int PASS_FOUND_DELAY  = 4;
-  parameter int PASS_LIMIT_RESET  = 8;
+  parameter int PASS_LIMIT_RESET  = 16;
 
   // --------------------------------------------------------------------------
   // Fragment chain, west to east
