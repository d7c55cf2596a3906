# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================
#
# gatesyn tools/synth.tcl LEVEL [FILES..]
#
# Without FILES the sources, include folders and macros come from
# designs/LEVEL.json. The environment gives PLATFORM_DIR, SYNTH_SDC,
# SYNTH_OUT (folder) and SYNTH_THREADS, and for a level with hardened
# blocks SYNTH_BLOCKS (module names) and SYNTH_BLOCK_LIBS (their views).

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
    lmap {all word} [regexp -all -inline {"([^"]*)"} $body] { set word }
}

proc json_string {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $text -> word]} { return "" }
    return $word
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "synth.tcl: $name is not set"
        exit 1
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set level [lindex $argv 0]
set sources [lrange $argv 1 end]
set includes {}
set macros {}
set top $level
if {![llength $sources]} {
    set design_file designs/$level.json
    if {![file exists $design_file]} {
        puts stderr "synth.tcl: $design_file is missing"
        exit 1
    }
    set channel [open $design_file]
    set design [read $channel]
    close $channel
    set top [json_string $design top]
    set sources [json_list $design files]
    set includes [json_list $design inc]
    set macros [json_list $design macros]
}
if {![llength $sources]} {
    puts stderr "synth.tcl: no sources for $level"
    exit 1
}

set platform [need_env PLATFORM_DIR]
set sdc [need_env SYNTH_SDC]
set out [need_env SYNTH_OUT]
file mkdir $out

set threads 8
if {[info exists env(SYNTH_THREADS)]} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries: slow corner, RVT first (units, flops), then LVT and SLVT
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
# A hardened block stays an instance. With its Liberty view its pins are
# timed; without one it is a black box whose pins get the tool's guesses.
# The design file lists it among the macros, whose kit views it lacks.
set blocks {}
if {[info exists env(SYNTH_BLOCKS)]} { set blocks $env(SYNTH_BLOCKS) }
set macros [lmap macro $macros { if {$macro in $blocks} continue; set macro }]
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

set block_libs {}
if {[info exists env(SYNTH_BLOCK_LIBS)]} { set block_libs $env(SYNTH_BLOCK_LIBS) }
foreach view $block_libs {
    if {![file exists $view]} {
        puts stderr "synth.tcl: block view $view is missing"
        exit 1
    }
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops are RVT and have a scan twin that the layout swaps in by pin name:
# DFFHQx4 and DFFLQx4 (Q only) have none, and the swap leaves the
# asynchronous DFFASRHQNx1 to the reset synchronizers. Scan flops and clock
# gates come only from the layout and the RTL. The smallest (xp) cells are
# barred as in the kit's own flow, for pin access.
set_dont_use {
    *DFFHQx4* *DFFLQx4*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------------
# Registers pair with the RTL by name so that the sign-off proof can follow
# them, and no constant or equal register is merged away.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set include_options {}
foreach dir $includes { lappend include_options -include $dir }
foreach block $blocks { lappend include_options -blackbox $block }
read_rtl -top $top {*}$include_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates and lockup latches stay, even where always enabled.
set placed [get_cells -hierarchical -quiet -filter "ref_name =~ ICG* || ref_name =~ DLL* || ref_name =~ DHL*"]
if {[llength $placed]} { set_dont_touch $placed }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A small weight on power keeps leakage, and with it the SLVT share, down:
# on the lane 2% of cells against 17% without it, for 2% more area.
file delete -force $out/stages
synthesize -effort high -power 0.5 -stages $out/stages

write_netlist $out/netlist.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# ----------------------------------------------------------------------------
# Cell counts by kind and threshold voltage
# ----------------------------------------------------------------------------
array set count {total 0 flop 0 latch 0 clock_gate 0 RVT 0 LVT 0 SLVT 0 macro 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(total)
    # A black box has no area.
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
    switch -glob -- $master {
        DFF* - SDF* { incr count(flop) }
        DLL* - DHL* { incr count(latch) }
        ICG*        { incr count(clock_gate) }
    }
    switch -glob -- $master {
        *_ASAP7_75t_R  { incr count(RVT) }
        *_ASAP7_75t_L  { incr count(LVT) }
        *_ASAP7_75t_SL { incr count(SLVT) }
        default        { incr count(macro) }
    }
}
set slvt_pct [expr {$count(total) ? 100.0 * $count(SLVT) / $count(total) : 0.0}]

set channel [open $out/cell_counts.txt w]
puts $channel [format "%-12s %s" level $level]
foreach key {total flop latch clock_gate RVT LVT SLVT macro} {
    puts $channel [format "%-12s %d" $key $count($key)]
}
puts $channel [format "%-12s %.3f" area_um2 $area]
puts $channel [format "%-12s %.2f" slvt_pct $slvt_pct]
close $channel
