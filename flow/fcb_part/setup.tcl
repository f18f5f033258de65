set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_part"}]
set netlist $results/synth.v
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/fcb_part/func.sdc"}]

# layers
# Signals use M2 to M6 and leave M7 to the top. Clock trees start at M4.
set signal_layers M2-M6
set clock_layers M4-M6

source flow/platform.tcl

# hold repairs
# Margins are in ps, from the hold correlation of release 1.2 (clocking document). The router's extraction
# reads hold up to 7 ps longer than sign-off's at FF, and a partition's hold reads the same flat as alone,
# so the repairs on the router's parasitics keep 7 ps and the loop on sign-off's keeps none. The delay cells
# are freed for the hold repairs only, and the ECO prices every net exactly.
set route_hold_margin 7
set eco_hold_margin 7
set hold_signoff_margin 0
set hold_delay_cells {HB*xp67_ASAP7*}
set eco_extract_args -exact
