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

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Slow corner only: placement and repair work at SS, where setup binds.
# Flops stay RVT, the smallest cells keep out for pin access, and scan
# flops and clock gates come only from the scan swap and the RTL.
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

proc read_kit_liberty {} {
    global platform dont_use_cells
    set lib_dir $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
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
proc open_stage {name} {
    global stage_dir flow_sdc
    read_kit_liberty
    read_db $stage_dir/$name.odb
    read_sdc $flow_sdc
    set_kit_parasitics
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
}
