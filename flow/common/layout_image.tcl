# ============================================================================
# layout_image.tcl  Picture of a routed level from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# Fill and decap cells are left out, so that the logic and wiring show.
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
