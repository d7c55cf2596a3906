# ============================================================================
# eco_extract.tcl  Parasitics of a routed top by OpenROAD's extractor
# ============================================================================
# Run in OpenROAD with the environment of a layout stage and ECO_DEF and
# ECO_SPEF. Extracts the DEF with the kit's pattern rules and the kit's via
# resistances (the -via lines of its setRC.tcl, in kohm there), and writes
# the SPEF. The layout stages extract with the layout tool's own engine; the
# ECO's timing reads OpenROAD's, which sign-off reads too: on the final
# layout of pass 5 this SPEF equalled sign-off's slow parasitics line for
# line below the date.

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

set def  [need_env ECO_DEF]
set spef [need_env ECO_SPEF]

read_kit_lefs
read_top_lefs
read_def $def

set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
set set_vias 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "eco extract: no layer $name in the technology" }
        $layer setResistance [expr {$kohm * 1000.0}]
        incr set_vias
    }
}
close $channel
if {!$set_vias} { error "eco extract: no via resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "eco extract: $set_vias via layers, $spef"
