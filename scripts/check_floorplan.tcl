# ============================================================================
# check_floorplan.tcl  Placed lane against floorplan and scan targets
# ============================================================================
#
# Run by the layout tool from the project root. CHECK_LAYOUT names the
# placed lane (.odb, or .def with the kit's LEF), CHECK_SETTINGS the flow's
# settings. Every miss is printed, and any miss ends with exit 1.

set targets {
    utilization_pct     62.0
    utilization_tol     4.0
    aspect              1.6
    aspect_tol          0.1
    top_layer           M5
    pin_layer           M5
    lockup_reach_um     15.0
}
set outer_ports {vtx_valid vtx_ready vtx_data clk_sc rst_sc_n}
set chain {scan_in clk_sc u_lockup_sc clk_core u_lockup_core scan_out}

set misses {}
proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS  $text"
}
proc target {name} { dict get $::targets $name }

foreach name {CHECK_LAYOUT CHECK_SETTINGS PLATFORM_DIR} {
    if {![info exists env($name)] || ![file exists $env($name)]} {
        puts "floorplan check: $name is not set or missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
source $env(CHECK_SETTINGS)
if {abs($core_utilization * 100 - [target utilization_pct]) > 0.01} {
    miss "settings: core_utilization $core_utilization, target [target utilization_pct]%"
}
if {abs($core_aspect - [target aspect]) > 0.01} {
    miss "settings: core_aspect $core_aspect, target [target aspect]"
}
if {$max_routing_layer ne [target top_layer]} {
    miss "settings: max_routing_layer $max_routing_layer, target [target top_layer]"
}
if {$pin_layer ne [target pin_layer]} {
    miss "settings: pin_layer $pin_layer, target [target pin_layer]"
}
if {[lsort $outer_edge_ports] ne [lsort $outer_ports]} {
    miss "settings: outer_edge_ports $outer_edge_ports, target $outer_ports"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set layout $env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
    set platform $env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_level [[$tech findLayer [target top_layer]] getRoutingLevel]

# ----------------------------------------------------------------------------
# Utilization, aspect and keep-outs
# ----------------------------------------------------------------------------
set used 0.0
set outside 0
set unplaced 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]]} { incr taps }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "utilization %.2f%%, core %.2f x %.2f um, aspect %.3f, %d cells" $utilization \
          [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect [llength [$block getInsts]]]

if {abs($utilization - [target utilization_pct]) > [target utilization_tol]} {
    miss [format "utilization %.2f%%, target %.1f%% +- %.1f" $utilization [target utilization_pct] [target utilization_tol]]
}
if {abs($aspect - [target aspect]) > [target aspect_tol]} {
    miss [format "core aspect %.3f (width over height), target %.2f +- %.2f" $aspect [target aspect] [target aspect_tol]]
}
if {$unplaced} { miss "$unplaced cells are not placed" }
if {$outside} { miss "$outside cells lie in the keep-out between core and die" }
if {!$taps} { miss "no tap cells" }

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
set north 0
set south 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    regsub {\[[0-9]+\]$} $port {} base
    set want [expr {$base in $outer_ports ? "north" : "south"}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $port has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne [target pin_layer]} { miss "port $port is on $layer" }
            if {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } else {
                set side "no long edge"
            }
            if {$side ne $want} { miss "port $port is on $side, target $want" }
            incr $side
        }
    }
}
puts "pins: $north north, $south south"

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                miss "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc is_scan_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }
proc is_latch {inst} { regexp {^D[HL]Lx} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# The clock ports that reach a pin backwards through the clock logic.
proc clock_ports {iterm} {
    set found {}
    set seen [dict create]
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} continue
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal]} continue
                    if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

proc domain_of {inst} {
    set ports [clock_ports [$inst findITerm CLK]]
    set domains [lmap port $ports { if {$port in {clk_sc clk_core}} { set port } else continue }]
    if {[llength $domains] != 1} { return "none" }
    return [lindex $domains 0]
}

# The scan flop or latch that a net feeds through repeaters, as {inst pin}.
proc chain_next {net} {
    set hits {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out"} { lappend hits [list port scan_out] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend hits [list $inst SI]
            } elseif {[is_latch $inst] && $pin eq "D"} {
                lappend hits [list $inst D]
            } elseif {[is_repeater $inst]} {
                lappend nets [net_of $inst Y]
            }
        }
    }
    return $hits
}

set scan_flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
set scan_in_net [$block findNet scan_in]
set walk {}
if {$scan_in_net eq "NULL" || [$block findBTerm scan_out] eq "NULL"} {
    miss "no scan_in or scan_out port"
} else {
    set net $scan_in_net
    set steps 0
    while {$steps <= [llength $scan_flops] + 4} {
        set hits [chain_next $net]
        if {[llength $hits] != 1} {
            miss "scan chain forks or stops after [llength $walk] elements ([llength $hits] next elements)"
            break
        }
        lassign [lindex $hits 0] inst pin
        if {$inst eq "port"} {
            lappend walk [list port $pin]
            break
        }
        lappend walk [list $inst $pin]
        set net [net_of $inst [expr {$pin eq "SI" ? "QN" : "Q"}]]
        incr steps
    }
}

# Collapse the walk into its segments: a domain for each run of flops and
# the name of each latch.
set segments {}
set flops_on_chain 0
set previous ""
set last_flop ""
set lockup_far {}
foreach step $walk {
    lassign $step inst pin
    if {$inst eq "port"} {
        lappend segments $pin
        continue
    }
    if {$pin eq "SI"} {
        incr flops_on_chain
        set domain [domain_of $inst]
        if {$domain ne $previous} { lappend segments $domain }
        set previous $domain
        set last_flop $inst
        continue
    }
    regexp {^(u_lockup_[a-z]+)} [$inst getName] -> name
    lappend segments $name
    set previous $name
    if {$last_flop ne ""} {
        set a [$last_flop getBBox]
        set b [$inst getBBox]
        set reach [expr {double(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax])
                                + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2 / $dbu}]
        if {$reach > [target lockup_reach_um]} {
            miss [format "%s lies %.1f um from the last flop of its segment, target %.1f" $name $reach [target lockup_reach_um]]
        }
    }
}
set segments [linsert $segments 0 scan_in]
puts "scan chain: [join $segments { -> }], $flops_on_chain of [llength $scan_flops] scan flops"
if {$segments ne $chain} { miss "scan chain order [join $segments { -> }], target [join $chain { -> }]" }
if {$flops_on_chain != [llength $scan_flops]} {
    miss "[expr {[llength $scan_flops] - $flops_on_chain}] scan flops are off the chain"
}
if {![llength $scan_flops]} { miss "no scan flops" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $misses]} {
    puts "floorplan check: FAIL, [llength $misses] misses"
    exit 1
}
puts "floorplan check: PASS"
exit 0
