# ============================================================================
# 1_floorplan.tcl  Die, lane rows, centre band, macros and regions
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

read_kit_lefs
read_top_lefs
read_kit_liberty
read_top_liberty
read_verilog [need_env NETLIST]
link_design vcp_top
read_sdc $flow_sdc
free_scan_controls

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }

# Snap a length in um up or down to a multiple of a pitch in um.
proc snap_up   {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign [master_size vcp_lane] lane_width lane_height
lassign [master_size fakeram7_64x256] block_width block_height
set lane_rows [expr {int([snap_up $lane_height $row_height] / $row_height + 0.5)}]

# Heights, south to north:
#   edge strip   10 rows for the link slice between die edge and lane
#   lane row     the lane's height, rounded up to whole rows
#   band         the vertex block (46.8 um, the tallest macro, upright) and
#                band_edge_rows on each side for the lane-side input
#                registers and the buses that pass the macros
#   lane row, edge strip
# With the routed 59.94 um lane, 10 strip rows and 30 edge rows this gives
# 2 x (2.70 + 59.94) + 63.18 = 188.46 um.
set strip_height [expr {$strip_rows * $row_height}]
set lane_span    [expr {$lane_rows * $row_height}]
set band_height  [snap_up [expr {$block_height + 2 * $band_edge_rows * $row_height}] $row_height]
set die_height   [expr {2 * ($strip_height + $lane_span) + $band_height}]

# Widths, west to east:
#   end column   about 20 um of port logic at each end
#   lanes        four, with three channels between them
# The lane pitch is the largest on the grid whose channel stays within
# 10 um, which brings the die nearest the 2.5:1 outline. With the 95.256 um
# lane this gives a 9.720 um channel and 452.736 um in all, and 2.402:1.
set end_width [snap_up $end_width $x_grid]
set channel   [expr {min($max_channel, ($target_aspect * $die_height - 2 * $end_width - 4 * $lane_width) / 3.0)}]
set lane_pitch [snap_down [expr {$lane_width + $channel}] $x_grid]
set die_width  [expr {2 * $end_width + 3 * $lane_pitch + [snap_up $lane_width $x_grid]}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

set band_south [expr {$strip_height + $lane_span}]
set band_north [expr {$band_south + $band_height}]

puts [format "outline   %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "lane      %.3f x %.3f um, pitch %.3f um, channel %.3f um" $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]
puts [format "band      %.3f um, from y %.3f to %.3f" $band_height $band_south $band_north]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The north row (u_lane0..3) is upright, with its shader link towards the
# north edge. The south row (u_lane4..7) is mirrored about x so that its
# link faces the south edge. Both rows abut the band.
for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane % 4}]
    set x [expr {$end_width + $column * $lane_pitch}]
    if {$lane < 4} {
        set y $band_north
        set orientation R0
    } else {
        set y [expr {$band_south - $lane_height}]
        set orientation MX
    }
    place_macro -macro_name u_lane$lane -location [list $x $y] -orientation $orientation -exact
    [$block findInst u_lane$lane] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macros in the band
# ----------------------------------------------------------------------------
# Instances are found by master and taken in name order. Each slot gives the
# west edge of the macro and its orientation: MY puts the pins on the east
# edge, R0 on the west edge, and every macro faces the logic it serves.
proc memories_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

set id_banks    [memories_of fakeram_256x64]
set remap       [memories_of fakeregfile_128x64]
set prim_blocks [memories_of fakeram7_128x64]
set vert_blocks [memories_of fakeram7_64x256]
foreach {kind list count} [list "vertex-ID bank" $id_banks 2 "remap copy" $remap 3 \
                               "primitive block" $prim_blocks 2 "vertex block" $vert_blocks 2] {
    if {[llength $list] != $count} {
        error "floorplan: expected $count ${kind}s, found [llength $list]"
    }
}

lassign [master_size fakeram_256x64]     bank_width bank_height
lassign [master_size fakeregfile_128x64] copy_width copy_height
lassign [master_size fakeram7_128x64]    prim_width prim_height

set halo $macro_halo

# West: the two vertex-ID banks face the fetch and attribute logic between
# them, next to the west end column.
set x [expr {$end_width + 4 * $x_grid}]
set slots {}
lappend slots [list [lindex $id_banks 0] $x MY]
set fetch_west [expr {$x + $bank_width}]
set x [snap_up [expr {$fetch_west + $fetch_column}] $x_grid]
set fetch_east $x
lappend slots [list [lindex $id_banks 1] $x R0]

# Centre: the check-and-issue column, the three remap copies round the
# lookup, then the merge. The remap, by far the largest logic, lies west of
# the merge so that the merge, which every lane reaches, sits near the
# middle of the die.
set x [snap_up [expr {$fetch_east + $bank_width + 4 * $x_grid}] $x_grid]
set issue_west $x
set x [snap_up [expr {$x + $issue_column}] $x_grid]
lappend slots [list [lindex $remap 2] $x R0]
set x [snap_up [expr {$x + $copy_width + 2 * $halo}] $x_grid]
lappend slots [list [lindex $remap 1] $x MY]
set remap_west [expr {$x + $copy_width}]
set x [snap_up [expr {$remap_west + $remap_column}] $x_grid]
set remap_east $x
lappend slots [list [lindex $remap 0] $x R0]
set merge_west [expr {$x + $copy_width}]
set x [snap_up [expr {$merge_west + $merge_column}] $x_grid]
set merge_east $x

# East: the primitive block buffers lie side by side against the north
# edge rows and face the primitive writer between them. Stacked, they left
# 18.9 um of rows at their cut for 2,086 crossing nets, the worst cut of the
# band, and their pin face drew the most router violations once the remap
# copies' pins were mended.
#
# The two vertex blocks face each other across the write column, which
# holds the landing registers and the write master. Every beat is written
# to either macro and read from either, so with both pin faces in one
# column the 256-bit write and read buses stay in it. With the second
# block turned east, both buses crossed the two macros on M6, the only
# free horizontal layer over them, and the global route asked for up to
# 142% of the tracks there (pass 11).
lappend slots [list [lindex $prim_blocks 0] $x MY north]
set prim_west [expr {$x + $prim_width}]
set x [snap_up [expr {$prim_west + $prim_column}] $x_grid]
lappend slots [list [lindex $prim_blocks 1] $x R0 north]
set prim_east [expr {$x + $prim_width}]
set x [snap_up [expr {$prim_east + 2 * $halo}] $x_grid]
lappend slots [list [lindex $vert_blocks 0] $x MY]
set write_west [expr {$x + $block_width}]
set x [snap_up [expr {$write_west + $write_column}] $x_grid]
set write_east $x
lappend slots [list [lindex $vert_blocks 1] $x R0]
set east_west [expr {$x + $block_width}]

if {$east_west > $die_width - $end_width} {
    error [format "floorplan: the band needs %.1f um more width" [expr {$east_west - $die_width + $end_width}]]
}

# Macros sit on the 0.048 um M4 track pitch in y.
set band_middle [expr {($band_south + $band_north) / 2.0}]
set macro_boxes {}
foreach slot $slots {
    lassign $slot name x orientation stack
    set master [[$block findInst $name] getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$stack eq "north"} {
        # One M4 pitch below the north edge rows keeps the macro's M1 and M2
        # obstruction clear of the first row's ground rail.
        set y [expr {$band_north - $band_edge_rows * $row_height - $height - 0.048}]
    } else {
        set y [expr {$band_middle - $height / 2.0}]
    }
    set y [snap_down $y 0.048]
    # The M4 pins of a macro lie in one column on its west edge (R0) or
    # east edge (MY). Under an M5 track, the router took them from above,
    # which stacked M5 wires and vias along the edge: 335 and 307 violations
    # at the two R0 remap copies on the grid, none at the MY copy, whose
    # column fell between tracks. Each macro moves east until its pin column
    # lies midway between M5 tracks.
    set column [expr {$orientation in {R0 MX} ? $x + $pin_width / 2.0 : $x + $width - $pin_width / 2.0}]
    set phase [expr {fmod($column - $m5_offset + 100.0 * $m5_pitch, $m5_pitch)}]
    set x [expr {$x + fmod($m5_pitch * 1.5 - $phase, $m5_pitch)}]
    set x [expr {round($x * $dbu) / double($dbu)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orientation]
    puts [format "macro     %-36s %-20s %s at %.3f %.3f" $name [$master getName] $orientation $x $y]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard keep-out beside each SRAM's vertical edges leaves its pins free
# to reach. It matches the rows that the taps cut there; above and below,
# cells may abut the macro.
#
# The pins at either end of a pin column leave round the macro's corner,
# where the rows above and below run up to the macro. On the layout of
# trial 8a, 53 of the 121 markers that the detailed route left lay at such
# corners (remap copy 1 at both ends of its column, the second primitive
# block at the south end of its column), and no repair round cleared them.
# A keep-out at both ends of each pin column, on both sides of the pin
# edge, leaves those corners to the wires. It is soft, since the row end
# cells beside the macro lie in it; the placer keeps logic out, and only
# repair buffers may come in later.
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1 orientation
    create_blockage -region [list [expr {$x0 - $halo}] $y0 [expr {$x1 + $halo}] $y1]
    set edge [expr {$orientation in {R0 MX} ? $x0 : $x1}]
    set cx0 [expr {$edge - $pin_corner_width}]
    set cx1 [expr {$edge + $pin_corner_width}]
    create_blockage -soft -region [list $cx0 [expr {$y0 - $pin_corner_depth}] $cx1 $y0]
    create_blockage -soft -region [list $cx0 $y1 $cx1 [expr {$y1 + $pin_corner_depth}]]
}

# The channels between lanes are too narrow for logic: a soft blockage
# leaves them to repair buffers only.
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$end_width + $column * $lane_pitch + $lane_width}]
    set x1 [expr {$end_width + ($column + 1) * $lane_pitch}]
    foreach {y0 y1} [list $strip_height $band_south $band_north [expr {$die_height - $strip_height}]] {
        create_blockage -soft -region [list $x0 $y0 $x1 $y1]
    }
}

# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------
# Each region holds the top logic that serves the macros or the lane beside
# it. Its members must stay inside, but other cells may enter, so that the
# gates between regions and the buffers that repair adds find room.
proc region {name boxes} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    }
    odb::dbGroup_create $region $name
}

set east_limit [expr {$die_width - $end_width}]
set east_split [snap_down [expr {$east_limit - $control_column}] $x_grid]
if {$east_split < $east_west + $control_column} {
    error [format "floorplan: the write region east of the vertex blocks is %.1f um wide" [expr {$east_split - $east_west}]]
}
set edge_height [expr {$band_edge_rows * $row_height}]

# The merge's input registers lie in the band rows along each lane's inner
# edge, under its tri_ pins. The remap region spans its three copies and
# the check-and-issue column, so that the lookup, check and issue stages
# stay together.
set region_boxes [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$end_width + ($lane % 4) * $lane_pitch}]
    if {$lane < 4} {
        set box [list $x [expr {$band_north - $edge_height}] [expr {$x + $lane_width}] $band_north]
    } else {
        set box [list $x $band_south [expr {$x + $lane_width}] [expr {$band_south + $edge_height}]]
    }
    dict set region_boxes lane$lane [list $box]
}
# Each link slice lies in the edge strip beside its lane's link pins.
for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$end_width + ($lane % 4) * $lane_pitch}]
    if {$lane < 4} {
        set box [list $x [expr {$die_height - $strip_height}] [expr {$x + $lane_width}] $die_height]
    } else {
        set box [list $x 0 [expr {$x + $lane_width}] $strip_height]
    }
    dict set region_boxes link$lane [list $box]
}
dict set region_boxes west    [list [list 0 $strip_height $end_width [expr {$die_height - $strip_height}]]]
dict set region_boxes east    [list [list $east_limit $strip_height $die_width [expr {$die_height - $strip_height}]]]
set inner_south [expr {$band_south + $edge_height}]
set inner_north [expr {$band_north - $edge_height}]
dict set region_boxes fetch   [list [list $fetch_west $inner_south $fetch_east $inner_north]]
# The config box stands round the clock root in the merge column, and the
# merge region takes the rest of the column.
set config_west  [snap_down [expr {$clock_root_x - $config_width / 2.0}] $x_grid]
set config_east  [snap_up [expr {$clock_root_x + $config_width / 2.0}] $x_grid]
set config_south [expr {$band_middle - $config_height / 2.0}]
set config_north [expr {$band_middle + $config_height / 2.0}]
if {$config_west < $merge_west || $config_east > $merge_east} {
    error "floorplan: the config box round the clock root leaves the merge column"
}
dict set region_boxes config  [list [list $config_west $config_south $config_east $config_north]]
dict set region_boxes merge   [list [list $merge_west $inner_south $config_west $inner_north] \
                                    [list $config_east $inner_south $merge_east $inner_north] \
                                    [list $config_west $inner_south $config_east $config_south] \
                                    [list $config_west $config_north $config_east $inner_north]]
dict set region_boxes remap   [list [list $issue_west $inner_south $remap_east $inner_north]]
dict set region_boxes prim    [list [list $merge_east $inner_south $prim_east $inner_north]]
dict set region_boxes write   [list [list $write_west $inner_south $write_east $inner_north] \
                                    [list $east_west $inner_south $east_split $inner_north]]
dict set region_boxes control [list [list $east_split $inner_south $east_limit $inner_north]]
dict for {name boxes} $region_boxes {
    region $name $boxes
}
fill_regions
claim_logic

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The lane abstract blocks M1 and M2 up to its edge, so a row that ends on a
# lane edge would put its rail inside the lane's obstruction. Those rows
# give up the part along the lane and a halo at either end of it.
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vcp_lane"} { lappend lane_boxes [$inst getBBox] }
}
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach lane $lane_boxes {
        if {[$box yMax] != [$lane yMin] && [$box yMin] != [$lane yMax]} continue
        set kept {}
        foreach span $spans {
            lassign $span x0 x1
            set lane_x0 [expr {[$lane xMin] - [um $halo]}]
            set lane_x1 [expr {[$lane xMax] + [um $halo]}]
            if {$x1 <= $lane_x0 || $x0 >= $lane_x1} {
                lappend kept $span
                continue
            }
            if {$x0 < $lane_x0} { lappend kept [list $x0 $lane_x0] }
            if {$x1 > $lane_x1} { lappend kept [list $lane_x1 $x1] }
        }
        set spans $kept
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
        lassign $span x0 x1
        set x0 [expr {(($x0 + $site_width - 1) / $site_width) * $site_width}]
        set count [expr {($x1 - $x0) / $site_width}]
        if {$count < 1} continue
        odb::dbRow_create $block ${name}_$piece $site $x0 $y $orient HORIZONTAL $count $site_width
        incr piece
    }
    incr cut_rows
}
puts "rows      $cut_rows rows cut along the lane edges"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y 0

save_stage 1_floorplan
