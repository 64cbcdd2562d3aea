# ============================================================================
# image.tcl : picture of the level at one stage
# ============================================================================
# Runs in OpenROAD without its window, from the DEF of the stage that the
# level's settings name.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/$::env(IMAGE_STAGE).def

# Supply straps and rails are hidden so that the cells show.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(LEVEL_DIR)/$::env(DESIGN_NAME).png]
