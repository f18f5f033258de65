set corner $::env(CORNER)
set mode $::env(MODE)
set signoff [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "build/signoff"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/flat/flat_${mode}_$corner.rpt"}]
set slacks [expr {[info exists ::env(SLACKS)] ? $::env(SLACKS) : "[file rootname $report].tsv"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/fcb_top/$mode.sdc"}]
set part_sdc constraints/fcb_part/clocks.sdc
file mkdir [file dirname $report] [file dirname $slacks]
file delete $report $slacks

proc fail {message} {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

# sign-off's netlists and parasitics
set tag [string toupper $corner]
set part_netlist $signoff/fcb_part/layout/final.v
set top_netlist $signoff/fcb_top/layout/final.v
set part_spef $signoff/fcb_part/parasitics/$tag.spef
set top_spef $signoff/fcb_top/parasitics/$tag.spef
foreach file [list $part_netlist $top_netlist $part_spef $top_spef $sdc $part_sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# cells of one corner
set ::env(CORNERS) $corner
source flow/platform.tcl

# both levels
# The hierarchy is kept, so that each partition's parasitics can be read under its instance.
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier fcb_top

set netlist [open $top_netlist]
set partitions [lsort -dictionary [lmap {line name} [regexp -all -inline -line {^\s*fcb_part\s+\\?(\S+)} [read $netlist]] {
  set name
}]]
close $netlist
if {![llength $partitions]} {
  fail "no instance of fcb_part in $top_netlist"
}
puts "partition instances: $partitions"

# parasitics of both levels
# The files divide levels by '|' and keep '/' inside the flattened instance names. The reader follows
# their DIVIDER line, so no divider is set here, and the coverage count below shows every loaded net found.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# parasitics coverage
# A driver that the files leave out is excused only when its pin has no net, or its net no other pin.
# The full adders' unused CON and SN outputs and the loadless SRAM clock buffers are of this kind.
set annotation [file rootname $report].parasitics
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "cannot read $annotation"
}
set listed [lmap line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set pin
}]
if {[llength $listed] != $unannotated + $partial} {
  fail "$annotation lists [llength $listed] drivers for $unannotated unannotated and $partial partial"
}
set dangling 0
set loaded {}
foreach name $listed {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
puts "parasitics: $unannotated unannotated and $partial partially annotated drivers, $dangling without load"
foreach name [lrange $loaded 0 19] {
  puts "unannotated driver with load: $name"
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with load have no parasitics"
}

set ::clock_tree_built 1
read_sdc $sdc

# SRAM derates of the partition
# They are read from the partition's clocks file, so the numbers stay in one place. The top holds no SRAM,
# so they reach the partitions' macros alone.
set file [open $part_sdc]
set derates {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s.*fakeram} $line]} {
    lappend derates $line
  }
}
close $file
foreach side {early late} {
  if {![llength [lsearch -all -regexp $derates "-$side\\s"]]} {
    fail "no $side SRAM derate in $part_sdc"
  }
}
foreach line $derates {
  puts "partition derate: $line"
  eval $line
}
set_propagated_clock [all_clocks]

# slack, setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set header [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
set out [open $report w]
puts $out $header
close $out
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $report

# endpoint slacks
# Rows as sign-off writes them for one level, slack in ns: slack, side, check, top port, slack, end, start.
set out [open $slacks.new w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [$end pin]
    puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] \
      [get_full_name [get_property $end startpoint]]] \t]
  }
}
close $out
file rename -force $slacks.new $slacks

puts $header
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}
puts "PASS flat timing $mode $corner"
