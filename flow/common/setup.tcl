# ============================================================================
# setup.tcl  Kit views and stage checkpoints for every level
# ============================================================================
#
# Each stage script sources this file, which reads PLATFORM_DIR, STAGE_DIR
# and FLOW_SDC from the environment.

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set platform  [need_env PLATFORM_DIR]
set stage_dir [need_env STAGE_DIR]
set flow_sdc  [need_env FLOW_SDC]
file mkdir $stage_dir/reports

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Placement and the first repair work at SS alone, where setup binds, and
# the stages behind the clock tree add TT and FF for hold. Flops stay RVT,
# the smallest cells keep out for pin access, and scan flops and clock
# gates come only from the scan swap and the RTL.
set vt_flavours {R L SL}
set dont_use_cells {
    *DFFHQx4* *DFFLQx4*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL
    SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

proc read_kit_lefs {} {
    global platform vt_flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

# With one corner the libraries are read plainly, as the stages before the
# clock tree do; with several each goes to its own timing corner.
proc read_kit_liberty {{corners SS}} {
    global platform dont_use_cells
    set lib_dir $platform/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}[lmap corner $corners { string tolower $corner }]
    }
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
        foreach vt {RVT LVT SLVT} {
            read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
                read_liberty {*}$options $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
            }
        }
    }
    set_dont_use $dont_use_cells
}

proc set_kit_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------
proc open_stage {name {corners SS}} {
    global stage_dir flow_sdc
    read_kit_liberty $corners
    read_db $stage_dir/$name.odb
    read_sdc $flow_sdc
    set_kit_parasitics
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
}
