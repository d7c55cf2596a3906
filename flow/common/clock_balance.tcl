# ============================================================================
# clock_balance.tcl  Threshold of the clock cells and latency balancing
# ============================================================================
#
# Two steps that a level's clock tree stage runs around the tree builder.
#
# clock_cells_to_vt: the clock muxes, the clock gates and the clk_cfg
# divider get their twins of another threshold. An ASAP7 cell and its twin
# share one footprint, so nothing moves. At SS every level of the tree is
# then about a third faster, and the derated insertion delay and skew, which
# grow with the insertion delay, shrink with it.
#
# balance_clock_latency: the tree builder leaves the registers behind some
# branches earlier than those behind others (more levels, a clock gate, a
# lighter load). Each branch whose latest register lies at least one
# buffer's delay ahead of the latest register of its clock gets a buffer at
# its root, from the root of the tree downwards, in rounds with fresh
# timing. A hardened block's clock pin counts as a register clocked its own
# latency later. The delay only moves early branches later, so the latest
# register, and with it the insertion delay, stays where it was.

# ----------------------------------------------------------------------------
# Threshold of the clock cells
# ----------------------------------------------------------------------------
# Swaps every instance whose name matches one of the patterns, or whose
# master matches one of the master patterns, to the twin of flavour VT
# (R, L or SL). Returns the number of cells swapped.
proc clock_cells_to_vt {vt name_patterns master_patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set hit 0
        foreach pattern $name_patterns {
            if {[string match $pattern [$inst getName]]} { set hit 1 }
        }
        foreach pattern $master_patterns {
            if {[string match $pattern $master]} { set hit 1 }
        }
        if {!$hit} continue
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
            error "clock cells: $master of [$inst getName] has no threshold flavour"
        }
        if {$flavour eq $vt} continue
        set twin [$db findMaster ${base}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "clock cells: $master has no ${vt} twin" }
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------
# Sinks are keyed by their database terminal; each holds the timer's pin
# and its offset, since the database and the timer escape bus brackets in
# names differently.
namespace eval clock_balance {
    variable through {^(BUF|INV|CKINV|HB|AO22|ICG)}
}

# The cells a clock passes through: buffers, inverters, the clock mux gate
# and the clock gates (CLK to GCLK).
proc clock_balance::output_net {iterm} {
    variable through
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $through $master]} { return "" }
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} { return "" }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { return [$other getNet] }
    }
    return ""
}

proc clock_balance::arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock balance: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Latest arrival below NET. Fills LATEST (net -> ps, -1e9 where no sink
# lies below) and CHILDREN (net -> nets one cell further down).
proc clock_balance::measure {net sinks latest_var children_var {depth 0}} {
    upvar $latest_var latest $children_var children
    if {$depth > 40} { error "clock balance: tree deeper than 40 levels at [$net getName]" }
    set worst -1e9
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $sinks $iterm]} {
            lassign [dict get $sinks $iterm] pin offset
            set worst [expr {max($worst, [arrival $pin] + $offset)}]
            continue
        }
        set next [output_net $iterm]
        if {$next eq ""} continue
        lappend below $next
        set worst [expr {max($worst, [measure $next $sinks latest children [expr {$depth + 1}]])}]
    }
    dict set latest $net $worst
    dict set children $net $below
    return $worst
}

# A buffer between NET's driver and its loads, beside the driver.
proc clock_balance::insert {net master prefix index} {
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "clock balance: [$net getName] has no driving cell" }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    $branch setSigType CLOCK
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    return $buffer
}

# Takes BUFFER out again and gives its loads back to its input net.
proc clock_balance::remove {buffer} {
    set input [[$buffer findITerm A] getNet]
    set branch [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$branch getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
}

# balance_clock_latency ROOTS SINKS MASTER PREFIX ROUNDS TOLERANCE: ROOTS
# are the nets where the clock enters (its port net), SINKS a dict from
# each sink's database terminal to its timer pin and offset (see
# clock_balance_sinks). Timing must be set up with propagated clocks and
# nominal delays. The latest sink of the first measurement is the target.
# Each round, going down from the roots, a branch whose latest sink lies at
# least STEP ahead of the target gets a buffer at its root, of the first of
# MASTERS; a buffer that takes its branch more than TOLERANCE past the
# target is taken out again, and the next round tries the next master there
# and, with none left, the branch one level further down.
# Returns a dict with the buffers added and a line a round.
proc clock_balance::run {roots sinks masters prefix rounds step tolerance} {
    set db [ord::get_db]
    set cells {}
    foreach master $masters {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "clock balance: no master $master" }
        lappend cells $cell
    }
    set added 0
    set index 0
    set report {}
    set blocked [dict create]
    set target ""
    for {set round 0} {$round <= $rounds} {incr round} {
        set latest {}
        set children {}
        set worst -1e9
        foreach root $roots {
            set worst [expr {max($worst, [measure $root $sinks latest children])}]
        }
        if {$target eq ""} { set target $worst }
        set early 1e9
        set early_pin ""
        dict for {iterm item} $sinks {
            lassign $item pin offset
            set value [expr {[arrival $pin] + $offset}]
            if {$value < $early} { set early $value; set early_pin $pin }
        }
        lappend report [format "round %d: latest %.1f ps, earliest %.1f ps (%s), spread %.1f ps, %d buffers" \
                            $round $worst $early [get_full_name $early_pin] [expr {$worst - $early}] $added]
        puts "clock balance: [lindex $report end]"
        if {$round == $rounds} break

        set pending $roots
        set placed {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set late [dict get $latest $net]
            if {$late < -1e8} continue
            set tried [expr {[dict exists $blocked $net] ? [dict get $blocked $net] : 0}]
            if {$target - $late >= $step && $tried < [llength $cells] && ![$net isDoNotTouch]} {
                lappend placed [insert $net [lindex $cells $tried] $prefix $index]
                incr index
                continue
            }
            lappend pending {*}[dict get $children $net]
        }
        if {![llength $placed]} break
        estimate_parasitics -placement
        set removed 0
        foreach buffer $placed {
            set input [[$buffer findITerm A] getNet]
            set l {}
            set c {}
            set after [measure [[$buffer findITerm Y] getNet] $sinks l c]
            if {$after > $target + $tolerance} {
                remove $buffer
                dict incr blocked $input
                incr removed
            } else {
                incr added
            }
        }
        if {$removed} { estimate_parasitics -placement }
        puts "clock balance: round [expr {$round + 1}] kept [expr {[llength $placed] - $removed}] of [llength $placed] buffers"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    return [list buffers $added report $report]
}

# The register clock pins of CLOCK as balancing sinks: a hardened block's
# pin whose MASTER/PIN is a key of BLOCK_LATENCY counts with that latency,
# other pins of blocks and macros (the SRAMs, on branches of their own) and
# instances that match one of the EXCLUDE patterns are left out.
proc clock_balance_sinks {clock block_latency exclude} {
    set block [ord::get_db_block]
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst_name [get_full_name [get_property $pin instance]]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $inst_name]} { set skip 1 }
        }
        if {$skip} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { error "clock balance: no terminal for [get_full_name $pin]" }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set key $master/[get_property $pin lib_pin_name]
            if {[dict exists $block_latency $key]} {
                dict set sinks $iterm [list $pin [dict get $block_latency $key]]
            }
            continue
        }
        dict set sinks $iterm [list $pin 0.0]
    }
    if {![dict size $sinks]} { error "clock balance: $clock has no sinks" }
    return $sinks
}

# The latest internal latency of CLOCK at CORNER from a block's clock tree
# report (columns clock, corner, min_ps, max_ps, spread_ps).
proc lane_clock_latency {file clock corner} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[llength $line] == 5 && [lindex $line 0] eq $clock && [lindex $line 1] eq $corner} {
            set value [lindex $line 3]
            if {![string is double -strict $value]} { error "clock figures: $file: $line" }
            return $value
        }
    }
    error "clock figures: no $clock at $corner in $file"
}
