# ============================================================================
# 11_shift_hold.tcl  Hold repair in shift mode
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

# The functional repair sees the scan paths only with the functional
# clocks. In shift mode scan_clk reaches each copy of a clock mux through a
# branch of its own, padded to within a tolerance of the functional
# arrival, so a scan path between two copies of one mux can miss hold there
# alone (links 2, 3 and 7, -17.7 ps at SS, pass 4). This stage times the
# layout with the shift constraints at every corner and repairs hold.
# scan_en stays free as in the functional stages: held at 1, it would stop
# the clock at every clock gate in the timer, and the registers behind the
# gates would be left out of the repair.
set flow_sdc constraints/vcp_top_shift.sdc
set ::clock_tree_built 1
open_top_stage 11_cts_repair $timing_corners
set_case_analysis 1 [get_ports scan_mode]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Only SI, output ports, the lanes' scan inputs and the registers without
# scan are repaired here. Sign-off checks shift-mode hold at every end, the
# scan flip-flops' D pins, the clock gates' enables, the SRAM inputs and the
# lanes' functional inputs too, but the layout timer reads those ends up
# to 60 ps worse than sign-off does (held inputs into the link slices), and
# repairing them all took 4,844 to 5,019 buffers. Pass 5 then missed shift
# hold at sign-off by 2.4 ps at SS on a lane input and by 5.7 and 8.5 ps at
# TT and FF on held inputs into link slice 3.
set functional_ends {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match SDF* $cell]} {
        lappend functional_ends {*}[get_pins -quiet $name/D]
    } elseif {[string match ICG* $cell]} {
        lappend functional_ends {*}[get_pins -quiet $name/ENA]
    } elseif {$cell eq "vcp_lane" || $cell in $memories} {
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin direction] ne "input"} continue
            if {[regexp {/(scan_in|scan_en|scan_mode|scan_clk|clk_core|clk_sc|clk|wclk|rclk)$} [get_full_name $pin]]} continue
            lappend functional_ends $pin
        }
    }
}
if {![llength $functional_ends]} { error "shift hold: no functional ends found" }
set_false_path -hold -to $functional_ends
puts "shift hold: [llength $functional_ends] functional ends left out"

set corners [string tolower $timing_corners]
puts "shift hold: before repair [corner_slacks $corners]"

set hold_list $stage_dir/reports/hold_buffers_shift.txt
file delete $hold_list
set added [repair_hold_listed $hold_margin_ps $hold_list]
puts "shift hold: $added hold buffers"

detailed_placement
check_placement -verbose
save_stage 11_shift_hold

estimate_parasitics -placement
write_summary $stage_dir/reports/shift_hold.txt [corner_slacks $corners]
