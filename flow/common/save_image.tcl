# ============================================================================
# save_image.tcl        Layout picture from a placed DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only: the supply straps would hide them
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
