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

# Latency and spread at the register clock pins of each clock, rising
# edges, without derates, at each corner ("default" in a session of one). Returns {clock {corner {min max}}}. The session
# keeps no derates afterwards, so this goes last in a script.
proc clock_tree_figures {corners} {
    foreach side {early late} {
        set_timing_derate -$side 1.0 -cell_delay
        set_timing_derate -$side 1.0 -net_delay
    }
    set figures {}
    foreach corner $corners {
        set options [expr {$corner eq "default" ? {} : [list -corner $corner]}]
        with_output_to_variable text { report_clock_latency {*}$options -digits 2 }
        set clock ""
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} continue
            if {[regexp {^(rise|fall) -> } $line -> edge]} continue
            if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> early late]} {
                dict set figures $clock $corner [list $early $late]
            }
        }
    }
    return $figures
}

proc write_clock_tree_figures {file figures} {
    set channel [open $file w]
    puts $channel [format "%-10s %-6s %10s %10s %10s" clock corner min_ps max_ps spread_ps]
    dict for {clock corners} $figures {
        dict for {corner pair} $corners {
            lassign $pair early late
            puts $channel [format "%-10s %-6s %10.1f %10.1f %10.1f" $clock $corner $early $late [expr {$late - $early}]]
        }
    }
    close $channel
}

# Worst setup and hold slack and setup TNS of each corner.
proc corner_slacks {corners} {
    set figures {}
    foreach corner $corners {
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set worst ""
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            dict set figures ${side}_wns_${corner}_ps [expr {$worst eq "" ? "none" : $worst}]
        }
        set failing [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0]
        set tns 0.0
        foreach path $failing { set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}] }
        dict set figures setup_tns_${corner}_ps $tns
    }
    return $figures
}

proc master_area_um2 {block pattern} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match $pattern [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc fill_area_um2 {block} {
    expr {[master_area_um2 $block FILLER*] + [master_area_um2 $block DECAP*]}
}

proc tap_area_um2 {block} {
    master_area_um2 $block TAPCELL*
}

# Hold repair whose new cells are listed in file, one "instance master" a
# line, so that the final report can count the hold buffers still placed.
proc repair_hold_listed {margin file} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_timing -hold -hold_margin $margin
    set channel [open $file a]
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
    close $channel
    return $added
}

# Count and area of the hold buffers in the lists that are still placed.
proc listed_hold_buffers {files} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names [dict create]
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {$line ne ""} { dict set names [lindex $line 0] 1 }
        }
        close $channel
    }
    set count 0
    set area 0.0
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    list $count $area
}
