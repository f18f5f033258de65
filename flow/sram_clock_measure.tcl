set block_name fcb_part
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_part"}]
set stage $::env(STAGE)

# Sign-off times one corner a session. Both corners in one session gave the same SRAM clock arrivals as a
# session each, to 0.1 ps, since no generated clock lies on these paths.
set ::env(CORNERS) {ss ff}
set from $stage
set spef $results/${stage}_sram_clock.spef
source flow/signoff_parasitics.tcl
file delete $spef

set ::clock_tree_built 1
read_sdc constraints/fcb_part/func.sdc
set_propagated_clock [all_clocks]

# mean of early and late clock arrival at each SRAM clock pin at SS and FF, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin in $corner"
  }
  return [expr {($early + $late) / 2}]
}

set lines {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst getName]/clk
    lappend lines [format "%s %.2f %.2f" [$inst getName] [arrival $pin ss] [arrival $pin ff]]
  }
}
if {[llength $lines] != 7} {
  error "[llength $lines] SRAMs in $stage"
}
set channel [open $results/${stage}_sram_clock.txt w]
puts $channel [join [lsort $lines] \n]
close $channel
