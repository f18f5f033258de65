source flow/fcb_part/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner $::env(CORNERS)

read_db $results/$stage.odb

# functional constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the view, and the top drives the
# partition pins itself.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
set clk_period 992
source constraints/fcb_part/clocks.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source constraints/fcb_part/ports.sdc
# parasitics
# The hand-off views read sign-off's extraction of their corner, the top's layout the router's.
if {[info exists ::env(SPEF)]} {
  source flow/handoff_parasitics.tcl
} elseif {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$results/views"}]
file mkdir $views
write_timing_model -library_name fcb_part_$corner $views/fcb_part_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/fcb_part.lef
}
