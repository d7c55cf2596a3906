# ============================================================================
# 7_repair.tcl  Port buffers, electrical and setup repair at SS
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

open_top_stage 6_scan_stitch

# The regions have grouped the logic by data flow. They are dropped here,
# because they cover the band and would push every buffer that repair adds
# into the edge strips and channels.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Every port that switches gets its own buffer, the link ports in the edge
# strip between the die edge and their lane.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Hold waits for the clock tree.
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Input acceptance at the west edge
# ----------------------------------------------------------------------------
# The vertex block input register and its clock gate take attr_data at the
# west edge, and their enable is attr_valid with attr_ready. The gate that
# joins the two lies by the attr_ready register in the east, so attr_valid
# crossed the band to it and the acceptance crossed back: -47.7 ps at SS
# into the clock gate after the threshold ECO of pass 17. The west loads
# get a copy of the gate beside them, fed from the port's own buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "repair: [$inst getName] has no output"
}

# Synthesis maps the enable either to an AND gate or to a NAND with an
# inverter, and buffers may lie on either side of the inverter.
set gate [$block findInst u_writer.u_vertex_blocks.u_icg_input.u_gate]
set enable_pin [$gate findITerm ENA]
set load_pin $enable_pin
set chain {}
set source [driver_of [$enable_pin getNet]]
while {[is_buffer [$source getInst]]} {
    lappend chain [$source getInst]
    set source [driver_of [[single_input [$source getInst]] getNet]]
}
set last [$source getInst]
if {[string match INV* [[$last getMaster] getName]]} {
    set load_pin [single_input $last]
    set chain {}
    set source [driver_of [$load_pin getNet]]
    while {[is_buffer [$source getInst]]} {
        lappend chain [$source getInst]
        set source [driver_of [[single_input [$source getInst]] getNet]]
    }
    set joint [$source getInst]
} elseif {[string match AND* [[$last getMaster] getName]]} {
    set joint $last
    set last $gate
} else {
    error "repair: the input clock gate's enable is driven by [[$last getMaster] getName], neither an AND gate nor an inverter"
}
lassign [$joint getLocation] joint_x joint_y
lassign [$last getLocation] last_x last_y
set span [expr {(abs($joint_x - $last_x) + abs($joint_y - $last_y)) / double($dbu)}]
if {$span > 50.0} {
    set copy [odb::dbInst_create $block [$joint getMaster] [$joint getName]_west]
    set accepted [odb::dbNet_create $block input_accepted_west]
    foreach iterm [$joint getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        # Each input is taken from the far end of its buffers, the port's
        # own buffer for attr_valid.
        set net [$iterm getNet]
        set cell [[driver_of $net] getInst]
        while {[is_buffer $cell] && ![string match input* [$cell getName]]} {
            set net [[single_input $cell] getNet]
            set cell [[driver_of $net] getInst]
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$copy findITerm [[[output_of $joint] getMTerm] getName]] connect $accepted
    $load_pin disconnect
    $load_pin connect $accepted
    if {$last eq $gate} {
        # The AND gate also feeds the input register and the port activity
        # in the west. Every load nearer the copy than the original moves
        # to the copy, and buffers left without a load go.
        set near 0
        set nets [list [[output_of $joint] getNet]]
        set buffers {}
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[is_buffer $cell]} {
                    lappend buffers $cell
                    lappend nets [[output_of $cell] getNet]
                    continue
                }
                lassign [$cell getLocation] x y
                set to_copy [expr {abs($x - $last_x) + abs($y - $last_y)}]
                set to_joint [expr {abs($x - $joint_x) + abs($y - $joint_y)}]
                if {$to_copy < $to_joint} {
                    $iterm disconnect
                    $iterm connect $accepted
                    incr near
                }
            }
        }
        foreach cell [lreverse $buffers] {
            set output [[output_of $cell] getNet]
            if {[llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        puts [format "repair: %d more loads of %s moved to the copy" $near [$joint getName]]
        set chain {}
    }
    $copy setLocation $last_x $last_y
    $copy setPlacementStatus PLACED
    set removed 0
    foreach cell $chain {
        set output [[output_of $cell] getNet]
        if {[llength [$output getITerms]] > 1} break
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr removed
    }
    puts [format "repair: %s copied %.1f um west to the input clock gate, %d buffers taken out" \
              [$joint getName] $span $removed]
    repair_design
} else {
    puts [format "repair: the input acceptance gate lies %.1f um from the clock gate" $span]
}

save_stage 7_repair
