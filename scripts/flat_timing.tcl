# ============================================================================
# flat_timing.tcl  Top and lanes timed flat, one corner and mode
# ============================================================================
# Run in OpenSTA (sta -no_init -exit), one corner and mode a session, as
# sign-off reads the layout. The layout tool's timer gives a path from an
# input delay with a reference pin no clock reconvergence credit, and so read
# the held inputs into the link slices in shift mode 30 to 50 ps worse than
# sign-off did (record of pass 8); OpenSTA gives that credit as sign-off
# does. FLAT_SEQ_DIR holds the copies of the kit's sequential views whose
# clock gates pass the clock unconditionally (scripts/clock_gate_views.py):
# with the kit's own, OpenSTA passes no clock through a gate whose SE is
# held at 1, and the gated registers of shift mode would go untimed.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc fail {reason} {
    puts "flat: FAIL, $reason"
    exit 1
}

foreach name {PLATFORM_DIR FLAT_SEQ_DIR FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF
              FLAT_SDC FLAT_CORNER FLAT_MODE FLAT_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
set corner [string tolower $env(FLAT_CORNER)]
set mode   $env(FLAT_MODE)
if {$corner ni {ss ff} || $mode ni {func shift}} { fail "no corner $corner or mode $mode" }
foreach path [list $env(FLAT_TOP_NETLIST) $env(FLAT_TOP_SPEF) $env(FLAT_LANE_NETLIST) $env(FLAT_LANE_SPEF) {*}$env(FLAT_SDC)] {
    if {![file exists $path]} { fail "no file $path" }
}

# FLAT_LANES names the copies whose parasitics are read, all eight unless
# a test leaves one out.
set lanes {0 1 2 3 4 5 6 7}
if {[info exists env(FLAT_LANES)] && $env(FLAT_LANES) ne ""} { set lanes $env(FLAT_LANES) }
set top_parasitics extracted
if {[info exists env(FLAT_TOP_ESTIMATE)] && $env(FLAT_TOP_ESTIMATE) eq "1"} {
    set top_parasitics estimate
}

set report [open $env(FLAT_REPORT) w]
fconfigure $report -buffering line
fconfigure stdout -buffering line
proc record {args} {
    global report
    set line [join $args " "]
    puts $report $line
    puts $line
}
record flat vcp_top $corner $mode
record timer opensta [sta::version]
record input top_netlist  $env(FLAT_TOP_NETLIST)
record input top_spef     $env(FLAT_TOP_SPEF) $top_parasitics
record input lane_netlist $env(FLAT_LANE_NETLIST)
record input lane_spef    $env(FLAT_LANE_SPEF)
record input sdc          [join $env(FLAT_SDC) ,]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set platform $env(PLATFORM_DIR)
set memories {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

# The kit's cells go first, because the first library read sets the units
# and the SRAM views are in ns and pF. The SRAMs have a typical view only.
set library [string toupper $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    set seq $env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
    if {![file exists $seq]} { fail "no file $seq" }
    read_liberty $seq
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${library}_nldm_${release}.lib.gz
    }
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# OpenSTA keeps the hierarchy, so that each lane's own parasitics can be
# read under its instance and the nets that cross a lane's edge join up
# there.
read_verilog $env(FLAT_LANE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design vcp_top

record cells total [llength [get_cells -quiet *]] lanes [llength [get_cells -quiet u_lane*/*]]

if {[catch { read_spef $env(FLAT_TOP_SPEF) } message]} { fail "top parasitics: $message" }
record spef top read
foreach lane $lanes {
    if {[catch { read_spef -path u_lane$lane $env(FLAT_LANE_SPEF) } message]} {
        fail "parasitics of u_lane$lane: $message"
    }
    record spef u_lane$lane read
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets follow the mean clock arrival of the built trees, which the
# constraints take from the parasitics read above.
set ::clock_tree_built 1
foreach sdc $env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a load (an unused output, or a port whose lane input is
# unused) has no wire in any SPEF and is left out of the count.
# The loads are counted over the whole net, across the lanes' edges and
# output ports included; the net found at a pin is its local part only. A
# pin that the netlist leaves unconnected has the null net.
proc load_count {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { return -1 }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || $net eq "NULL"} { return 0 }
    if {[catch { set loads [llength [sta::net_load_pins $net]] }]} { return -1 }
    return $loads
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind ""
set missing [dict create]
foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line]} {
        set kind unannotated
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line]} {
        set kind partial
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin] && $kind ne ""} {
        dict lappend missing $kind $pin
    } elseif {[string trim $line] ne ""} {
        fail "annotation report line not understood: $line"
    }
}

set counts [dict create]
foreach owner [concat top [lmap lane {0 1 2 3 4 5 6 7} { string cat u_lane $lane }]] {
    dict set counts $owner [dict create unannotated 0 partial 0 open 0]
}
foreach kind {unannotated partial} {
    if {![dict exists $missing $kind]} continue
    foreach pin [dict get $missing $kind] {
        set owner top
        regexp {^(u_lane[0-7])/} $pin -> owner
        set loads [load_count $pin]
        if {$loads == 0} {
            dict with counts $owner { incr open }
            continue
        }
        dict with counts $owner { incr $kind }
        puts "flat: $kind driver $pin ($loads loads)"
    }
}
dict for {owner count} $counts {
    record annotation $owner unannotated [dict get $count unannotated] partial [dict get $count partial] \
        open [dict get $count open]
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
set paths_file [file rootname $env(FLAT_REPORT)]_paths.txt
close [open $paths_file w]

# A path end lives only until the next timing query, which may free it, so
# each end's figures are read at once, before any other command.
foreach {side delay} {setup max hold min} {
    set ranked {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend ranked [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                            [get_full_name [get_property $end endpoint]]]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {![llength $ranked]} {
        record $side wns none
        continue
    }
    record $side wns [format %.1f [lindex $ranked 0 0]]
    record $side violations [sta::endpoint_violation_count $delay]
    set rank 0
    foreach item [lrange $ranked 0 4] {
        lassign $item slack start finish
        record $side path [incr rank] [format %.1f $slack] $start $finish
    }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $paths_file
}

# ----------------------------------------------------------------------------
# Clock trees across levels
# ----------------------------------------------------------------------------
# In the functional mode the clocks are clk_core and clk_sc0 to 7, each
# clk_scN from its top pin through link slice N's mux and through lane N's
# own mux; in shift mode they are each clock that the shift constraints name
# (scan_clk, which reaches the lanes through their own muxes, and its
# generated clocks at the top's roots: scan_clk_core, scan_clk_cfg and
# scan_clk_link0 to 7). The sinks of a clock are its rising-edge flops in
# the top and the lanes, and the part in each is listed too. Macros are no
# sinks of a tree, and neither is the clk_cfg divider at the root, which is
# found as the register ahead of a generated clock's source through buffers
# and inverters alone (the repairs may put a buffer between the divider and
# its mux). The netlists come without LEF, so a macro is known by its master,
# which is no standard cell; the SRAMs' early branches are listed on a line
# of their own. Latches (the chains' lockup latches) are no edge-triggered
# sinks.
# The specification counts the figures at SS with the derates, the latest
# late arrival against the earliest early one; the figures without derates
# are listed beside them.
proc clock_sources {} {
    set found {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} { lappend found {*}[get_property $clock sources] }
    }
    return $found
}

proc is_macro_pin {pin} {
    set cell [$pin instance]
    expr {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]}
}

proc is_sink {pin roots} {
    set cell [$pin instance]
    if {[is_macro_pin $pin]} { return 0 }
    if {[dict exists $roots [get_full_name $cell]]} { return 0 }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { return 0 }
    }
    return 1
}

proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set owner top
        regexp {^(u_lane[0-7])/} [get_full_name $pin] -> owner
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} { return -code error "no clock arrival at [get_full_name $pin]" }
        dict lappend found $owner [list $early $late]
    }
    return $found
}

proc extremes {pairs} {
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    list $earliest $latest
}

# The registers ahead of the generated clocks' sources.
set roots [dict create]
foreach source [clock_sources] {
    set inputs [get_pins -of_objects [$source instance] -filter "direction == input"]
    for {set step 0} {$step < 16 && [llength $inputs]} {incr step} {
        set next {}
        foreach input $inputs {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                set cell [$driver instance]
                set master [get_property $cell ref_name]
                if {[regexp {^(DFF|SDF)} $master]} {
                    dict set roots [get_full_name $cell] 1
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
                }
            }
        }
        set inputs $next
    }
}

if {$mode eq "func"} {
    set clock_names [concat clk_core [lmap lane {0 1 2 3 4 5 6 7} { string cat clk_sc $lane }]]
} else {
    set clock_names [lsort [lmap clock [get_clocks -quiet scan_clk*] { get_full_name $clock }]]
    if {"scan_clk" ni $clock_names} { fail "no clock scan_clk in shift mode" }
}

# Sinks and derated arrivals of every clock first, then the arrivals
# without derates.
set sinks [dict create]
set derated [dict create]
set macro_pins [dict create]
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} { fail "no clock $name in the $mode mode" }
    set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set found {}
    set excluded {}
    set macros {}
    foreach pin $registers {
        if {[is_sink $pin $roots]} {
            lappend found $pin
        } else {
            lappend excluded [get_full_name $pin]
            if {[is_macro_pin $pin]} { lappend macros $pin }
        }
    }
    if {![llength $found]} { fail "no sinks of $name" }
    record clock $name registers [llength $registers] excluded [llength $excluded]
    foreach pin $excluded {
        puts "flat: not a sink of $name: $pin"
    }
    # clk_scN registers elsewhere than link slice N and lane N, named in the log
    if {[regexp {^clk_sc([0-7])$} $name -> lane]} {
        foreach pin $found {
            set pin_name [get_full_name $pin]
            if {![string match u_lane$lane/* $pin_name] && ![string match u_link$lane.* $pin_name]} {
                puts "flat: $name clocks $pin_name outside link slice $lane and lane $lane"
            }
        }
    }
    dict set sinks $name $found
    if {[catch { dict set derated $name [arrivals $found] } message]} { fail $message }
    if {[llength $macros]} {
        if {[catch { set macro_arrivals [arrivals $macros] } message]} { fail $message }
        lassign [extremes [concat {*}[dict values $macro_arrivals]]] earliest latest
        record clock $name macros [llength $macros] min [format %.1f $earliest] max [format %.1f $latest]
    }
    dict set macro_pins $name $macros
}

foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}

foreach name $clock_names {
    if {[catch { set nominal [arrivals [dict get $sinks $name]] } message]} { fail $message }
    set all_nominal {}
    set all_derated {}
    foreach owner [concat top [lmap lane {0 1 2 3 4 5 6 7} { string cat u_lane $lane }]] {
        if {![dict exists $nominal $owner]} {
            record clock $name $owner sinks 0
            continue
        }
        lassign [extremes [dict get $nominal $owner]] earliest latest
        lassign [extremes [dict get $derated $name $owner]] derated_earliest derated_latest
        record clock $name $owner sinks [llength [dict get $nominal $owner]] \
            min [format %.1f $earliest] max [format %.1f $latest]
        record clock $name $owner spread [format %.1f [expr {$latest - $earliest}]] \
            derated [format %.1f [expr {$derated_latest - $derated_earliest}]] \
            insertion [format %.1f $latest] derated [format %.1f $derated_latest]
        lappend all_nominal {*}[dict get $nominal $owner]
        lappend all_derated {*}[dict get $derated $name $owner]
    }
    lassign [extremes $all_nominal] earliest latest
    lassign [extremes $all_derated] derated_earliest derated_latest
    record clock $name all sinks [llength $all_nominal] min [format %.1f $earliest] max [format %.1f $latest]
    record clock $name spread [format %.1f [expr {$latest - $earliest}]] \
        derated [format %.1f [expr {$derated_latest - $derated_earliest}]]
    record clock $name insertion [format %.1f $latest] derated [format %.1f $derated_latest]

    # The SRAM branches of clk_core: each macro clock pin's lead on the
    # latest register, both without derates, the least lead from the pin's
    # late arrival and the most from its early one. The specification bounds
    # it (section 3.4).
    if {$name eq "clk_core"} {
        foreach pin [dict get $macro_pins $name] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} { fail "no clock arrival at [get_full_name $pin]" }
            record clock $name macro [get_full_name $pin] lead [format %.1f [expr {$latest - $late}]] \
                [format %.1f [expr {$latest - $early}]]
        }
    }
}

record flat done
close $report
exit 0
