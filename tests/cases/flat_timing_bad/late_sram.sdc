# ============================================================================
# late_sram.sdc  Deliberately bad input, one SRAM branch made late
# ============================================================================
# Read after the functional constraints. The buffer that drives the clock
# pin of vertex-ID bank 1's SRAM is 30 times slower on the late clock path,
# as a branch hung at the wrong depth would be, so that SRAM's clock lags
# the registers and the flat check must fail on its lead. The macro is found
# by its master and name, since its escaped name holds brackets.

set pin {}
foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
    if {![string match *u_vid_banks.g_bank*1*.u_bank.u_macro [get_full_name $cell]]} continue
    foreach candidate [get_pins -of_objects $cell] {
        if {[string match */clk [get_full_name $candidate]]} { lappend pin $candidate }
    }
}
if {[llength $pin] != 1} { error "late_sram.sdc: no single clock pin of vertex-ID bank 1" }
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $driver] != 1} { error "late_sram.sdc: no single driver of [get_full_name $pin]" }
set_timing_derate -late -clock -cell_delay 30.0 [get_cells -of_objects $driver]
