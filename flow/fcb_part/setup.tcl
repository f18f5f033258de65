set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_part"}]
set netlist $results/synth.v
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/fcb_part/func.sdc"}]

# layers
# Signals use M2 to M6 and leave M7 to the top. Clock trees start at M4.
set signal_layers M2-M6
set clock_layers M4-M6

source flow/platform.tcl

# hold repairs
# Margins are in ps. The delay cells are freed for the hold repairs only, and the ECO prices every net
# exactly.
set route_hold_margin 9
set eco_hold_margin 9
set hold_signoff_margin 2
set hold_delay_cells {HB*xp67_ASAP7*}
set eco_extract_args -exact
