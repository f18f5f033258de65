set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
global_route -congestion_iterations 100 -congestion_report_file $results/5_1_congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup

# The HB delay cells fall under the platform's bar on weak *xp* cells. Where a level frees them, one holds a
# short path as long as two or three BUFx2 in the area of one.
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt

check_placement -verbose
write_db $results/5_1_grt.odb
write_guides $results/5_1_grt.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $results/5_1_grt_summary.rpt
report_tns -digits 1 >> $results/5_1_grt_summary.rpt
report_worst_slack -min -digits 1 >> $results/5_1_grt_summary.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/5_1_grt_hold.rpt

# detailed route
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $results/5_2_antenna.rpt

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
