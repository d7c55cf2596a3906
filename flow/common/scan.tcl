# ============================================================================
# scan.tcl  Scan flop swap and chain stitch on the database
# ============================================================================
#
# The layout tool has no scan commands, so the chains are built with odb calls.
# Every flop gets the scan flop of its drive strength, except those of the
# reset synchronizers: the flops with an asynchronous set or clear, which
# have no scan twin, and the plain release stages behind them.

# The scan master for a plain flop master, or "" if there is none.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}${drive}_$suffix
    }
    if {[regexp {^DFF([HL])Q(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}${drive}_$suffix
    }
    return ""
}

proc is_scan_flop {master_name} {
    regexp {^SDF[HL]x[0-9]+_} $master_name
}

proc is_plain_flop {master_name} {
    regexp {^DFF} $master_name
}

# Area that the swap will add, in square um.
proc scan_growth_um2 {block} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set growth 0.0
    set excluded [dict create]
    foreach name [reset_sync_flops $block] { dict set excluded $name 1 }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq "" || [dict exists $excluded [$inst getName]]} continue
        set scan [$db findMaster $twin]
        set added [expr {[$scan getWidth] * [$scan getHeight] - [$master getWidth] * [$master getHeight]}]
        set growth [expr {$growth + double($added) / $dbu / $dbu}]
    }
    return $growth
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc is_async_flop {master_name} {
    regexp {^DFFASR} $master_name
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The reset synchronizers' flops: those with asynchronous pins, and the
# plain release stages behind them, which are the flops of the same wrapper
# instance whose D comes through buffers and inverters alone from a flop
# already found.
proc wrapper_of {name} {
    regsub {\.[^.]*$} $name {} path
    return $path
}

proc reset_sync_flops {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[is_async_flop [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $found $name] || ![is_plain_flop [[$inst getMaster] getName]]} continue
            set driver [source_cell [net_of $inst D]]
            if {$driver eq "" || ![dict exists $found [$driver getName]]} continue
            if {[wrapper_of [$driver getName]] ne [wrapper_of $name]} continue
            dict set found $name 1
            set grown 1
        }
    }
    dict keys $found
}

proc scan_swap {block scan_enable inverter} {
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} { error "scan_swap: no net $scan_enable" }
    set swapped 0
    set inverted 0
    set kept [reset_sync_flops $block]
    set excluded [dict create]
    foreach name $kept { dict set excluded $name 1 }
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        set old_name [$old_master getName]
        if {![is_plain_flop $old_name] || [dict exists $excluded [$inst getName]]} continue
        set twin [scan_twin $old_name]
        if {$twin eq ""} {
            lappend kept [$inst getName]
            continue
        }
        set name [$inst getName]
        set data  [net_of $inst D]
        set clock [net_of $inst CLK]
        set qn    [net_of $inst QN]
        set q     [net_of $inst Q]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set new [odb::dbInst_create $block [$db findMaster $twin] $name]
        $new setOrient $orient
        $new setLocation $x $y
        if {$status ne "NONE"} { $new setPlacementStatus $status }
        [$new findITerm D]   connect $data
        [$new findITerm CLK] connect $clock
        [$new findITerm SE]  connect $enable_net
        if {$qn ne "NULL"} {
            [$new findITerm QN] connect $qn
        } elseif {$q ne "NULL"} {
            set inverted_net [odb::dbNet_create $block ${name}_qn]
            [$new findITerm QN] connect $inverted_net
            set gate [odb::dbInst_create $block [$db findMaster $inverter] ${name}_q_inv]
            [$gate findITerm A] connect $inverted_net
            [$gate findITerm Y] connect $q
            incr inverted
        }
        incr swapped
    }
    return [list $swapped $inverted $kept]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The lockup latch whose name starts with prefix.
proc find_lockup {block prefix} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]] && [regexp {^D[HL]Lx} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "find_lockup: [llength $found] latches named ${prefix}*" }
    return [lindex $found 0]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterm} {
    set inst [$iterm getInst]
    inst_center $inst
}

# The flops in serpentine order: bands of band_height, west to east in
# even bands and back in odd ones, starting from the band nearest start_y.
proc serpentine {flops band_height start_y} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend keyed [list [expr {$y / $band_height}] $x $inst]
    }
    set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    set start_band [expr {$start_y / $band_height}]
    if {abs([lindex $bands 0] - $start_band) > abs([lindex $bands end] - $start_band)} {
        set bands [lreverse $bands]
    }
    set order {}
    set forward 1
    foreach band $bands {
        set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $band]]
        if {!$forward} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 2] }
        set forward [expr {!$forward}]
    }
    return $order
}

# The cell that drives the net, looking through buffers and inverters.
proc source_cell {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
        set net [net_of $driver A]
    }
    return ""
}

# The flops in the fan-in of a net, through at most depth gates.
proc fanin_flops {net depth} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    lappend found $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Flops that capture a flop of another domain within a few gates (the
# first stages of synchronizers, with their reset gates, and the registers
# of held data), where no chain segment may end.
proc first_stages {block own_flops other_flops} {
    set other [dict create]
    foreach inst $other_flops { dict set other [$inst getName] 1 }
    set found {}
    foreach inst $own_flops {
        foreach source [fanin_flops [net_of $inst D] 3] {
            if {[dict exists $other [$source getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Threads flops ahead of the lockup latch: the net at the latch's D feeds
# the first flop, and the last flop's QN feeds the latch.
proc stitch_segment {block lockup flops avoid_last band_height} {
    set head [net_of $lockup D]
    if {$head eq "NULL"} { error "stitch_segment: [$lockup getName] has no D net" }
    set start_y [lindex [inst_center $lockup] 1]
    foreach bterm [$head getBTerms] {
        set box [$bterm getBBox]
        set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} { set start_y [lindex [pin_center $iterm] 1] }
    }
    set order [serpentine $flops $band_height $start_y]

    # End on a flop that is no synchronizer stage, the nearest to the latch.
    set avoid [dict create]
    foreach inst $avoid_last { dict set avoid [$inst getName] 1 }
    if {[dict exists $avoid [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![dict exists $avoid [[lindex $order $index] getName]]} break
        }
        if {$index < 0} { error "stitch_segment: every flop ahead of [$lockup getName] is a synchronizer stage" }
        set last [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $last]]
    }

    [$lockup findITerm D] disconnect
    set feed $head
    foreach inst $order {
        [$inst findITerm SI] connect $feed
        set feed [net_of $inst QN]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $feed
        }
    }
    [$lockup findITerm D] connect $feed

    # The latch goes beside the segment's last flop, which keeps the hold
    # crossing into the next tree short and starts the next segment there.
    lassign [[lindex $order end] getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    return $order
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Groups the loads of the enable by location, fanout at most per group,
# and drives each group from a buffer at its centre; repeats on the
# buffers until the port drives no more than fanout of them.
proc scan_enable_tree {block port fanout buffer} {
    set db [ord::get_db]
    set master [$db findMaster $buffer]
    set net [$block findNet $port]
    set level 0
    set added 0
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] <= $fanout} break
        incr level
        set keyed [lmap iterm $loads { concat [pin_center $iterm] [list $iterm] }]
        set keyed [lsort -integer -index 1 $keyed]
        set groups [expr {([llength $keyed] + $fanout - 1) / $fanout}]
        set columns [expr {max(1, int(ceil(sqrt($groups))))}]
        set per_band [expr {$columns * $fanout}]
        set index 0
        for {set start 0} {$start < [llength $keyed]} {incr start $per_band} {
            set band [lsort -integer -index 0 [lrange $keyed $start [expr {$start + $per_band - 1}]]]
            for {set first 0} {$first < [llength $band]} {incr first $fanout} {
                set group [lrange $band $first [expr {$first + $fanout - 1}]]
                set x 0
                set y 0
                foreach item $group { incr x [lindex $item 0]; incr y [lindex $item 1] }
                set count [llength $group]
                set name ${port}_tree_${level}_$index
                set gate [odb::dbInst_create $block $master ${name}_buffer]
                set leaf [odb::dbNet_create $block $name]
                $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
                $gate setPlacementStatus PLACED
                foreach item $group {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $leaf
                }
                [$gate findITerm A] connect $net
                [$gate findITerm Y] connect $leaf
                incr index
                incr added
            }
        }
    }
    return $added
}
