# ============================================================================
# layout_hooks.tcl  Layout steps that only the installed layout tool offers
# ============================================================================
# laypnr takes OpenROAD's commands and adds a few of its own. The flow
# scripts call the procedures here by their project names, so that they keep
# to OpenROAD's commands, and another tool set replaces only this file.

# Timing repair on an extracted route. Each round repairs setup and hold
# with the given margins (ps), routes the changed nets again with the given
# detailed_route options, extracts with the given extract_parasitics options
# and takes the round back if the worst slack got worse.
proc repair_on_route {rounds setup_margin_ps hold_margin_ps extract_options route_options} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin_ps \
        -hold_margin $hold_margin_ps -extract_args $extract_options \
        -route_args $route_options
}

# Faults in the routed wiring (opens, dangling wires) that the router's
# spacing checker does not report: returns their count.
proc wiring_fault_count {} {
    return [check_wiring]
}

# A step that may be taken back: layout_try_begin opens it, and
# layout_try_end keeps it (1) or takes the design, its wiring and its
# parasitics back to where it began (0).
proc layout_try_begin {} {
    begin_trial
}

proc layout_try_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Options of detailed_route that draw the router's random choices anew.
proc route_draw_options {draw} {
    return [list -or_seed $draw]
}
