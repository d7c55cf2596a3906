# ============================================================================
# image.tcl  Picture of the placed top from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(IMAGE_DEF)

# The supply grid and taps are left out, so that the cells show. Cells
# narrower than about two pixels are not drawn, so the picture is taken at
# twice the width wanted and scaled down afterwards.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
