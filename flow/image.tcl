# ============================================================================
# image.tcl : picture of the placed level
# ============================================================================
# Runs in OpenROAD without its window, from the DEF of the last stage.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/7_detail.def

# Supply straps and rails are hidden so that the cells show.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(LEVEL_DIR)/$::env(DESIGN_NAME).png]
