set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]

read_db $results/$from.odb
set ::clock_tree_built 1
read_sdc constraints/$block_name/$mode.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# functional ports left to func
# In scan_shift the functional ports keep their func budgets, and padding their hold here would break their
# func setup, which this session does not see.
if {$mode eq "scan_shift"} {
  set functional_inputs {}
  foreach port [all_inputs] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend functional_outputs $port
    }
  }
  set_false_path -hold -from $functional_inputs
  set_false_path -hold -to $functional_outputs
}

# hold on extracted wires
# Each mode runs in a session of its own, because the scan ports are timed only in scan_shift.
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $setup_margin \
  -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules $eco_extract_args" -route_args "-output_drc $results/${to}_drc.rpt"
check_antennas -report_file $results/${to}_antenna.rpt

write_db $results/$to.odb
write_def $results/$to.def
