set block_name $::env(BLOCK)
set mode $::env(MODE)
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/$block_name"}]
set from $::env(HOLD_FROM)
set table $::env(TABLE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $table].spef"}]
set extract [expr {[info exists ::env(EXTRACT)] ? $::env(EXTRACT) : 1}]
source flow/signoff_parasitics.tcl

set ::clock_tree_built 1
read_sdc constraints/$block_name/$mode.sdc
set_propagated_clock [all_clocks]

# A set_load read after the parasitics is timed wrongly until they are read again.
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

# hold endpoints within 15 ps, with their setup slack, in ps
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max 15] {
  set pin [$path pin]
  lappend ends [list [get_full_name $pin] [expr {[$path slack] * 1e12}] [$pin is_top_level_port]]
}
set out [open $table.new w]
foreach end $ends {
  lassign $end name hold port
  set pin [expr {$port ? [get_ports $name] : [get_pins $name]}]
  puts $out [format "%s %.2f %.2f %d" $name $hold [get_property $pin slack_max] $port]
}
close $out
file rename -force $table.new $table
puts "hold measure $block_name $mode $corner: [llength $ends] endpoints within 15 ps, worst hold [format %.2f [worst_slack -min]] ps, worst setup [format %.2f [worst_slack -max]] ps"
