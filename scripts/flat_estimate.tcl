# ============================================================================
# flat_estimate.tcl  Estimated top wires as SPEF, for flat timing
# ============================================================================

foreach name {PLATFORM_DIR FLAT_TOP_LAYOUT FLAT_ESTIMATE_SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "flat estimate: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $env(FLAT_TOP_LAYOUT)]} {
    puts "flat estimate: FAIL, no file $env(FLAT_TOP_LAYOUT)"
    exit 1
}

# The kit's wire values are in the units of its Liberty, which must be read
# first: without it the estimate came out 10^6 too large.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
    }
}
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
}

# The lanes are blocks of the placed top, so the estimate reaches their pins
# as an extraction of the routed top does.
read_db $env(FLAT_TOP_LAYOUT)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $env(FLAT_ESTIMATE_SPEF)
puts "flat estimate: $env(FLAT_ESTIMATE_SPEF) from $env(FLAT_TOP_LAYOUT)"
exit 0
