# ============================================================================
# settings.tcl  Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set memories {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

# Reads the SRAM and lane views that the kit's readers leave out. The SRAMs
# have one typical view, which every corner takes, and the lane has a view
# for each corner.
proc read_top_liberty {{corners SS}} {
    global platform memories
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
        foreach memory $memories {
            read_liberty {*}$options $platform/lib/NLDM/$memory.lib
        }
        set view [expr {$corner eq "SS" ? "LANE_LIB" : "LANE_LIB_$corner"}]
        read_liberty {*}$options [need_env $view]
    }
}

proc read_top_lefs {} {
    global platform memories
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
    read_lef [need_env LANE_LEF]
}

# Area of the lanes and SRAMs, which the cell counts take in.
proc macro_area_um2 {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

# The layout is timed in the functional mode with the scan controls left
# free, so that hold is also repaired on the shift paths.
proc free_scan_controls {} {
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
}

# As open_stage, with the top's views read after the kit's: the SRAM views
# are in ns and pF, and the first library read sets the units.
proc open_top_stage {name {corners SS}} {
    global stage_dir flow_sdc
    read_kit_liberty $corners
    read_top_liberty $corners
    read_db $stage_dir/$name.odb
    read_sdc $flow_sdc
    free_scan_controls
    set_kit_parasitics
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name       asap7sc7p5t
set row_height      0.27
# Lanes and macros sit on a grid of whole sites that also holds the M1, M3
# and M5 tracks, so that the lanes' M5 pins land on the top's tracks.
set x_grid          0.432
# The edge strips hold the link slices beside the link pins. Of their rows
# the one along the lane is cut, which leaves nine for about 100 um2 of
# slice logic a lane.
set strip_rows      10
# The rows above and below the macros carry every bus that passes them
# below M5, so the band takes 30 of them a side. With 22 the detailed route
# of the link-slice RTL ended with 8,005 violations, with 30 with 1,261.
set band_edge_rows  30
# The end columns carry the port logic and the wide buses to the pins
# beside the lanes. At 21.0 um (21.168 on the grid) the outline comes to
# 2.402:1, inside the 2.4 to 2.6 of the target; 20.6 um gave 2.398:1.
set end_width       21.0
set max_channel     10.0
set target_aspect   2.5
set macro_halo      1.08
# Keep-out at both ends of each SRAM pin column: half-width either side of
# the pin edge and depth beyond the macro's corner (eight rows)
set pin_corner_width 2.16
set pin_corner_depth 2.16
# M5 tracks of the platform, and the width of the SRAMs' M4 pin column
set m5_pitch        0.048
set m5_offset       0.012
set pin_width       0.024

# Logic columns beside the macros, about 60% full before repair
set fetch_column    14.688
set merge_column    40.0
set remap_column    40.0
set issue_column    44.0
# The write column lies between the two vertex blocks.
set prim_column     10.0
set write_column    43.0
set control_column  25.0

# Taps
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# Logic regions: name, instance patterns. Boxes are set in the floorplan.
# The lane regions take the registers at their lane's inner edge, and the
# port regions the registers that drive an output port of their edge. Of
# two regions whose patterns find a cell, the first listed takes it.
set region_cells {
    link0   {u_link0.*}
    link1   {u_link1.*}
    link2   {u_link2.*}
    link3   {u_link3.*}
    link4   {u_link4.*}
    link5   {u_link5.*}
    link6   {u_link6.*}
    link7   {u_link7.*}
    lane0   {}
    lane1   {}
    lane2   {}
    lane3   {}
    lane4   {}
    lane5   {}
    lane6   {}
    lane7   {}
    west    {u_writer.u_vertex_blocks.input_* u_writer.u_vertex_blocks.u_icg_input.* u_writer.west_moved*}
    east    {u_writer.east_moved*}
    fetch   {u_writer.u_fetch.* u_writer.u_vid_banks.*}
    merge   {u_front.u_merge.* u_front.u_alloc.* u_writer.u_regs.lane_cfg_data* u_writer.u_regs.lane_cnt_sel*}
    config  {u_writer.u_regs.* u_clocks.u_reset_cfg.* u_clocks.divider_* u_clocks.u_reset_divider.*}
    remap   {u_front.u_remap.*}
    prim    {u_front.u_prim.*}
    write   {u_writer.u_axi_writer.* u_writer.u_vertex_blocks.*}
    control {u_writer.u_scoreboard.*}
}
# The configuration registers, the clk_cfg registers among them, lie in a
# box round the clock root, so that the clk_cfg tree starts at the divider
# beside them and meets the clk_core tree there. At the east end of the
# band, 200 um from the divider, the clk_cfg tree reached 766 ps and launched
# the configuration 250 ps after the clk_core registers that take it (pass
# 4). The divider's own registers and reset synchronizer lie there too: the
# divider moves to the root before the tree is built, and with its load
# register left where the placer had put it, 370 ps of repair buffers
# separated them (pass 17 at the tree, -145.9 ps at SS).
set config_width    14.0
set config_height   24.0
set lane_record_bits 135
# The vertex block buffer's input register takes attr_data at the west
# edge, so that the band is crossed from a register with a whole cycle to
# the landing register beside the buffers. Where it sat with the buffers in
# the east, the port's budget had to cover the band (-126.3 ps at SS, pass
# 3c).
# attr_ready stays out of the west region: its register is fed from the
# vertex blocks in the east, so at the edge its input would cross the die.
set west_ports {vfetch_*}
# Each end column also takes the register of its own ports' handshakes,
# which the stall close ORs. As one register it took inputs from both
# edges, and at global route attr_valid missed it by 444 ps (pass 12).
# The AXI4-Lite registers stay in the config region: only lite_phase, a
# clk_core register, lies at the east edge.
set east_ports {pb_* tdesc_* lite_phase}

proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} $master
}

# The registers at one lane's inner edge: the merge's input registers, of
# which hold_data holds the eight lanes' records one after the other, the
# lane's credit, and the configuration flag that cfg_ready answers. The
# column registers of the merge, where the RTL has them, go with the
# north lane of their column.
set column_record_bits 133
proc lane_registers {block lane} {
    global lane_record_bits column_record_bits
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_front\.u_merge\.column_data\\?\[([0-9]+)\\?\](\\?\[([0-9]+)\\?\])?} $name -> first outer second]} {
            set column [expr {$second ne "" ? $first : $first / $column_record_bits}]
            if {$column == $lane} { lappend found $inst }
        } elseif {[regexp {^u_front\.u_merge\.column_valid\\?\[([0-9]+)\\?\]} $name -> column]
                  || [regexp {^u_front\.u_merge\.g_(input|column)\\?\[([0-9]+)\\?\]\.u_icg} $name -> kind column]} {
            if {$column == $lane} { lappend found $inst }
        } elseif {[regexp {^u_front\.u_merge\.hold_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
            if {$bit / $lane_record_bits == $lane} { lappend found $inst }
        } elseif {[regexp {^u_front\.u_merge\.(hold_valid|lane_ready)\\?\[([0-9]+)\\?\]} $name -> kind index]
                  || [regexp {^u_writer\.u_regs\.(lane_dirty)\\?\[([0-9]+)\\?\]} $name -> kind index]} {
            if {$index == $lane} { lappend found $inst }
        }
    }
    return $found
}

# Registers that drive an output port through buffers and inverters alone,
# with those buffers and inverters, which no other rule places near the
# port.
proc port_registers {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        set net [$bterm getNet]
        set chain {}
        for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[is_register $master]} {
                if {[string match {[DS]*} $master]} { lappend found $driver {*}$chain }
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} break
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
    }
    return $found
}

# Puts the registers of each region into its group: at the floorplan, and
# again after the scan swap, which makes the flops anew. A region that finds
# nothing is an error, but for the port regions, which find registers only
# where the RTL registers its outputs.
proc fill_regions {} {
    global region_cells west_ports east_ports
    set block [ord::get_db_block]
    foreach {name patterns} $region_cells {
        set group [$block findGroup $name]
        if {$group eq "NULL"} { error "fill_regions: no region $name" }
        if {[regexp {^lane([0-7])$} $name -> lane]} {
            set members [lane_registers $block $lane]
        } else {
            set members {}
            if {$name in {west east}} {
                set members [port_registers $block [set ${name}_ports]]
            }
            foreach pattern $patterns {
                set found 0
                foreach inst [$block getInsts] {
                    if {[$inst isBlock] || ![string match $pattern [$inst getName]]} continue
                    incr found
                    lappend members $inst
                }
                if {!$found} { error "fill_regions: region $name: no cell matches $pattern" }
            }
        }
        if {![llength $members] && $name ni {west east}} { error "fill_regions: region $name is empty" }
        set count 0
        foreach inst $members {
            if {[$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr count
        }
        puts [format "region    %-10s %6d cells" $name $count]
    }
}

# Gives each gate without a region the region of the registers that it
# feeds. Synthesis leaves gates without a module name, so the patterns find
# only registers and kept cells, and a gate left out would be placed
# outside every region. A gate that feeds several regions goes to the
# nearest of the main regions, counted in gates, and one that feeds only
# lane regions (the merge's credit logic) to the merge.
set main_regions {fetch merge config remap prim write control}

proc gate_drivers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver_term [$net getITerms] {
            if {![$driver_term isOutputSignal]} continue
            set driver [$driver_term getInst]
            if {[$driver getGroup] ne "NULL" || [$driver isBlock]} continue
            set master [[$driver getMaster] getName]
            if {[is_register $master] || [string match TAPCELL* $master]} continue
            lappend found $driver
        }
    }
    return $found
}

proc claim_logic {} {
    global main_regions
    set block [ord::get_db_block]

    # Gates that feed one region alone
    set owner [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group ne "NULL"} { lappend queue [list $inst [$group getName]] }
    }
    while {[llength $queue]} {
        set next {}
        foreach item $queue {
            lassign $item inst name
            foreach driver [gate_drivers $inst] {
                set key [$driver getName]
                if {![dict exists $owner $key]} {
                    dict set owner $key $name
                    lappend next [list $driver $name]
                } elseif {[dict get $owner $key] ni [list $name *]} {
                    dict set owner $key *
                    lappend next [list $driver *]
                }
            }
        }
        set queue $next
    }
    dict for {key name} $owner {
        if {$name ne "*"} { [$block findGroup $name] addInst [$block findInst $key] }
    }

    # Shared gates, nearest main region first
    set queue {}
    foreach name $main_regions {
        lappend queue {*}[[$block findGroup $name] getInsts]
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set group [$inst getGroup]
            foreach driver [gate_drivers $inst] {
                if {[$driver getGroup] ne "NULL"} continue
                $group addInst $driver
                lappend next $driver
            }
        }
        set queue $next
    }
    set merge [$block findGroup merge]
    foreach key [dict keys $owner] {
        set inst [$block findInst $key]
        if {[$inst getGroup] eq "NULL"} { $merge addInst $inst }
    }

    foreach group [$block getGroups] {
        puts [format "region    %-10s %6d cells with gates" [$group getName] [llength [$group getInsts]]]
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer M2
set max_routing_layer M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set link_pin_layer  M5
# The M6 straps run to the die edge, so edge pins stay on M4.
set edge_pin_layers {M4}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.54
set m5_strap        {0.12  0.072 4.32   1.5}
# The M6 pairs keep clear of the lane edges (2.16 and 0.54 um past a
# multiple of the pitch), where the router reaches the lanes' M5 pins on M6.
set m6_strap        {0.288 0.096 8.64   4.0}
set m7_strap        {0.544 0.128 10.752 2.5}
set memory_m5_strap {0.12  0.072 2.16   0.5}
# One M6 pair in each edge strip, below the lane's pin row and above the
# link pins, which the strip's short M5 straps reach
set strip_m6_strap  {0.288 0.096 0.7}
# The strip's M5 straps and via stacks end this far short of the lane edge.
# At 0.5 um the rail under the last row of cells lost its vias, and a clk_sc
# root buffer there drew 5.6% of static drop.
set strip_keepout   0.2
# Where a strip strap shares its M5 column with a link pin, it ends this far
# short of the die edge, clear of the 0.4 um pin. The other strip straps run
# to the edge with their via stacks, which the outer rows' rails need (cut
# back at every strap, those rows read 10.9% of static drop, pass 4).
set strip_pin_keepout 0.6
# A strap shares a link pin's column when it comes within this of the pin.
set strip_pin_margin  0.048

# The x spans of the M5 link pins at the die edge, widened by the margin.
proc link_pin_spans {block} {
    global strip_pin_margin
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($strip_pin_margin * $dbu)}]
    set die_top [[$block getDieArea] yMax]
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                if {[$box yMin] > 0 && [$box yMax] < $die_top} continue
                lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            }
        }
    }
    if {![llength $spans]} { error "link_pin_spans: no M5 pin at the die edge" }
    return $spans
}

proc in_pin_column {box spans} {
    foreach span $spans {
        lassign $span x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} { return 1 }
    }
    return 0
}
# Rows of the chip's M8 straps over the block, two M6 pitches apart. Each
# lands on every M7 strap of its net, and the block's supply enters there.
set feed_row_offset 4.32
set feed_row_pitch  17.28

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_lockup        u_lockup_top%d
set scan_link_lockup   u_link%d.u_lockup
set scan_clocks        {clk_cfg clk_core clk_sc0 clk_sc1 clk_sc2 clk_sc3 clk_sc4 clk_sc5 clk_sc6 clk_sc7}
# The clk_cfg divider stays a plain flop.
set scan_keep_cells    {*divider_q*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The clk_core mux, the clk_cfg divider and the clk_cfg mux are placed
# together at the middle of the band, so that both trees start at one point
# and reach either end of the band over the same distance.
set clock_root_cells {
    u_clocks.u_mux_core.u_gate u_clocks.u_mux_core.u_invert
    u_clocks.divider_q* u_clocks.u_mux_cfg.u_gate u_clocks.u_mux_cfg.u_invert
}
set clock_root_x        205.0
set clock_min_layer     M4
set clock_wire_layer    M5
# Clock cells are SLVT: the roots, the clock gates and the tree's buffers
# (flow/common/clock_balance.tcl).
set clock_vt            SL
set clock_gate_masters  {ICG*}
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew_ps   50
# Latency balancing: delay buffers on early branches, in rounds
# Delay buffers, the slower first
set clock_balance_buffers {BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_balance_rounds 6
# A branch is moved if it lies at least the step ahead of the latest
# register, and a buffer that takes it more than the tolerance past it
# is taken out again.
set clock_balance_step_ps 20.0
set clock_balance_tolerance_ps 3.0
# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the
# register tree this many levels above the nearest leaf buffer.
set memory_clock_levels 3
set memory_clock_buffer BUFx4_ASAP7_75t_R
# scan_clk chains: one buffer every step, padded to within the tolerance
set scan_clock_buffer    BUFx4_ASAP7_75t_R
set scan_clock_step_um   60.0
set scan_clock_tolerance_ps 8.0

# ----------------------------------------------------------------------------
# Repair behind the clock tree
# ----------------------------------------------------------------------------
set timing_corners       {SS TT FF}
set hold_margin_ps       10
set route_hold_margin_ps 3
set hold_buffer_max_pct  10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The lane abstract blocks M1 to M5 over its whole outline, so the top
# crosses the lanes on M6 and M7 alone. The band needs every track, so no
# layer is derated.
set route_adjustment     0.0
set rail_via_cap_um      0.005
set rail_via_keepout_um  0.024
# Repair rounds of the detailed route. With the supply jumpers beside the
# SRAMs the route closed in its fifth round (19, 12, 10 and 4 markers after
# rounds one to four), where four had served before.
set route_repair_rounds  6
# Timing repair on the extracted route
set routed_repair_rounds   3
set routed_setup_margin_ps 10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
