set block_name fcb_top
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_top"}]
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_4_eco"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_5_port"}]
set spef $results/${to}_$::env(CORNERS).spef
source flow/signoff_parasitics.tcl

set ::clock_tree_built 1
read_sdc constraints/fcb_top/func.sdc
set_propagated_clock [all_clocks]

source flow/fcb_top/port_steps.tcl
write_table $results/${to}_$corner.txt [expr {$corner eq "ss" ? "max" : "min"}]
