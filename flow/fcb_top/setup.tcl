set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_top"}]
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/flow/fcb_part/views"}]
set netlist $results/synth.v
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/fcb_top/func.sdc"}]

# layers
# Signals use M2 to M7, and M7 is the only free layer over the partitions. M8 and M9 carry the supply mesh.
# Clock nets run on M5 to M7, so their horizontal wires take M6, the least resistive layer in the channels.
set signal_layers M2-M7
set clock_layers M5-M7

source flow/platform.tcl

# partition abstract
read_lef $part_views/fcb_part.lef
foreach corner $corners {
  read_liberty -corner $corner $part_views/fcb_part_$corner.lib
}

# setup margin of the hold rounds on the routed top
# Sign-off read a 900 um hop of the time base 5 ps short at SS where the flow's extraction left it 0.8 ps
# over, so the rounds keep 20 ps.
set eco_setup_margin 20

# hold repairs
# Margins are in ps. The top keeps the margins of release 1.2, since its port ECO works on the buffers that
# the repairs place and the correlation read the top's hold up to 30 ps shorter on sign-off's parasitics.
# The delay cells are freed from global route on, so the 130 scenario and epoch paths still get their first
# hold buffers, BUFx cells as in 1.2, at the clock tree stage.
set route_hold_margin 10
set eco_hold_margin 20
set hold_delay_cells {HB*xp67_ASAP7*}
set eco_extract_args {}
