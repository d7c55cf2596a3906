# ============================================================================
# 3_power.tcl  Power grid of the top
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

open_top_stage 2_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# M1 and M2 rails follow the rows of the band, the end columns and the edge
# strips. M5 straps join them where there are rows; over the lanes M5 is
# the lanes' own and the straps stop at their edges. M6 and M7 run over the
# whole die: M6 crosses the lanes' M5 straps, and M7 is where the supply
# enters.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
lassign $strip_m6_strap width spacing offset
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strip_pitch [expr {$die_height - 2 * $offset - 2 * $width - $spacing}]
add_pdn_stripe -grid top -layer M6 -width $width -spacing $spacing -pitch $strip_pitch -offset $offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default 34 nm pitch break the via spacing rule, which
# wants 45 nm between cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane brings its supply as M5 straps, which the M6 straps cross.
define_pdn_grid -name lanes -macro -cells vcp_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the whole macro. M5 straps over
# each macro cross them and reach the M6 straps above.
define_pdn_grid -name memories -macro -voltage_domains CORE -cells $memories
lassign $memory_m5_strap width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Edge strips
# ----------------------------------------------------------------------------
# In the edge strips over a lane, the M5 straps and their via stacks would
# reach into the lane's pin row. The straps are cut back short of the lane
# edge and the via stacks there are taken out. The straps still join the
# strip rails to the strip's own M6 pair, which the M7 straps feed.
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vcp_lane"} { lappend lane_boxes [$inst getBBox] }
}
set middle  [expr {[[$block getDieArea] yMax] / 2}]
set keepout [expr {round($strip_keepout * $dbu)}]
set removed 0
set shortened 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
                if {$level < 2 || $level > 4} continue
            } elseif {[[$box getTechLayer] getRoutingLevel] < 3 || [[$box getTechLayer] getRoutingLevel] > 5} {
                continue
            }
            foreach lane $lane_boxes {
                if {[$box xMin] < [$lane xMin] || [$box xMax] > [$lane xMax]} continue
                if {[$lane yMin] > $middle} {
                    set limit [expr {[$lane yMax] + $keepout}]
                    if {[$box yMax] <= [$lane yMax] || [$box yMin] >= $limit} continue
                    set kept [list [$box xMin] $limit [$box xMax] [$box yMax]]
                } else {
                    set limit [expr {[$lane yMin] - $keepout}]
                    if {[$box yMin] >= [$lane yMin] || [$box yMax] <= $limit} continue
                    set kept [list [$box xMin] [$box yMin] [$box xMax] $limit]
                }
                set layer [$box getTechLayer]
                set is_via [$box isVia]
                odb::dbSBox_destroy $box
                lassign $kept x0 y0 x1 y1
                if {!$is_via && $y1 - $y0 > $keepout} {
                    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
                    incr shortened
                } else {
                    incr removed
                }
                break
            }
        }
    }
}
puts "grid: $shortened strip straps cut back and $removed shapes removed at the lane edges"

# Some link pins share M5 columns with the strip straps at the die edge, and
# the M6 pair that lies across the north lanes' outer edge has vias to the
# lanes' M5 straps 21 nm from the strip straps. The strip straps in a link
# pin's column stop short of the die edge with their via stacks, and that
# pair is taken out with its vias, as the strip's own pair feeds the strip
# (54 and 84 spacing violations of pass 3c). The stacks' M3 and M4 landing
# pads stay until the fill stage takes them out. Taken out here, the
# placement came out otherwise, and its clock trees 110 to 200 ps later
# (trial 4q).
set die_top [[$block getDieArea] yMax]
set pin_keepout [expr {round($strip_pin_keepout * $dbu)}]
set pin_spans [link_pin_spans $block]
set kept_columns 0
set outer_edges {}
foreach lane $lane_boxes {
    lappend outer_edges [expr {[$lane yMin] > $middle ? [$lane yMax] : [$lane yMin]}]
}
set trimmed 0
set dropped 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set bottom [[$via getBottomLayer] getName]
            } else {
                set bottom [[$box getTechLayer] getName]
            }
            if {$bottom eq "M6" || ([$box isVia] && $bottom eq "M5")} {
                foreach edge [lsort -unique $outer_edges] {
                    if {[$box yMin] < $edge && [$box yMax] > $edge && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]
                        || [$box isVia] && [$box yMin] < $edge + $keepout && [$box yMax] > $edge - $keepout} {
                        odb::dbSBox_destroy $box
                        incr dropped
                        break
                    }
                }
                continue
            }
            if {$bottom ni {M2 M3 M4 M5} || (![$box isVia] && $bottom ne "M5")} continue
            if {[$box yMin] >= $pin_keepout && [$box yMax] <= $die_top - $pin_keepout} continue
            set over_lane 0
            foreach lane $lane_boxes {
                if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax]} { set over_lane 1 }
            }
            if {!$over_lane} continue
            if {![in_pin_column $box $pin_spans]} {
                incr kept_columns
                continue
            }
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                incr dropped
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [expr {max([$box yMin], $pin_keepout)}] [$box xMax] [expr {min([$box yMax], $die_top - $pin_keepout)}]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            if {$y1 > $y0} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            }
            incr trimmed
        }
    }
}
set stale_boxes {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                foreach edge [lsort -unique $outer_edges] {
                    if {[$box yMin] < $edge && [$box yMax] > $edge} {
                        lappend stale_boxes $box
                        break
                    }
                }
            }
        }
    }
}
foreach box $stale_boxes {
    odb::dbBox_destroy $box
    incr dropped
}
puts "grid: $trimmed strip shapes cut back at the die edge in [llength $pin_spans] link pin columns, $kept_columns kept, $dropped shapes removed across the lanes' outer edges"

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The chip's M8 straps of each net cross the block in rows, and each lands
# on every M7 strap of its net at the M6 to M7 via nearest its row. The
# points are written for the sign-off configuration.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
foreach net {VDD VSS} {
    set columns {}
    set vias [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                dict lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]
                continue
            }
            if {[[$box getTechLayer] getName] ne "M7"} continue
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set columns [lsort -integer -unique $columns]
    set points {}
    foreach x $columns {
        if {![dict exists $vias $x]} { error "power: no M6 to M7 via of $net under the M7 strap at [expr {double($x) / $dbu}] um" }
        set rows [lsort -integer -unique [dict get $vias $x]]
        for {set y [expr {round($feed_row_offset * $dbu)}]} {$y < [$die yMax]} {incr y [expr {round($feed_row_pitch * $dbu)}]} {
            set best [lindex $rows 0]
            foreach row $rows {
                if {abs($row - $y) < abs($best - $y)} { set best $row }
            }
            lappend points [format {["M7", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($best) / $dbu}]]
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
    puts "power: [llength $points] feed points on $net, each on an M6 to M7 via of its net"
}
set channel [open $stage_dir/power_sources.toml w]
puts $channel "# Generated by flow/vcp_top/3_power.tcl: supply feed points on M7"
puts $channel [join $lines \n]
close $channel

save_stage 3_power
