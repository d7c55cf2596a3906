# ============================================================================
# reports.tcl  Timing, area and cell count reports of a stage
# ============================================================================

# Worst setup slack of the paths that a clock captures, or "none".
proc clock_wns {clock} {
    set paths [find_timing_paths -path_delay max -to [all_registers -clock [get_clocks $clock] -data_pins] \
                   -group_path_count 1 -sort_by_slack]
    set outputs [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach path [concat $paths $outputs] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [sta::time_sta_ui $worst]
}

# Counts of the placed cells by kind and threshold voltage.
proc cell_counts {block} {
    set counts [dict create cells 0 area_um2 0.0 scan_flops 0 plain_flops 0 latches 0 clock_gates 0 \
                    buffers 0 inverters 0 taps 0 RVT 0 LVT 0 SLVT 0]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        dict set counts area_um2 [expr {[dict get $counts area_um2] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -regexp -- $name {
            {^SDF}      { dict incr counts scan_flops }
            {^DFF}      { dict incr counts plain_flops }
            {^D[HL]L}   { dict incr counts latches }
            {^ICG}      { dict incr counts clock_gates }
            {^(BUF|HB)} { dict incr counts buffers }
            {^INV}      { dict incr counts inverters }
        }
        switch -glob -- $name {
            *_ASAP7_75t_R  { dict incr counts RVT }
            *_ASAP7_75t_L  { dict incr counts LVT }
            *_ASAP7_75t_SL { dict incr counts SLVT }
        }
    }
    dict set counts slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]
    return $counts
}

# Utilization of the core by cells and taps, in percent.
proc core_utilization_pct {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {100.0 * $used / (double([$core dx]) * [$core dy])}
}

proc write_summary {file figures} {
    set channel [open $file w]
    dict for {key value} $figures {
        if {[string is double -strict $value]} { set value [format %.3f $value] }
        puts $channel [format "%-22s %s" $key $value]
    }
    close $channel
}
