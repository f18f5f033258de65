source flow/fcb_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner $::env(CORNERS)

read_db $results/$stage.odb

# functional constraints without the port drivers
# As for the partition, a driving cell on the clock port would be counted into every arc of the view, and the
# chip level drives the top's pins itself.
set ::clock_tree_built 1
set clk_period 992
source constraints/fcb_top/clocks.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source constraints/fcb_top/ports.sdc

# parasitics
# The views read sign-off's extraction of their corner.
source flow/handoff_parasitics.tcl

set views $::env(VIEWS)
file mkdir $views
write_timing_model -library_name fcb_top_$corner $views/fcb_top_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/fcb_top.lef
}
