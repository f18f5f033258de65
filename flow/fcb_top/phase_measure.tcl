# Mean clk arrival at the top's registers, and the arrival at each clk trunk buffer, on one corner's
# parasitics of a routed stage as sign-off extracts them (the port stage's files). It reads the DEF of
# ECO_FROM (default 5_5_port) and the SPEF RESULTS/ECO_FROM_CORNER.spef, which must exist.
#   CORNERS=ss openroad -no_splash -exit flow/fcb_top/phase_measure.tcl
set block_name fcb_top
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_top"}]
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_5_port"}]
set spef $results/${from}_$::env(CORNERS).spef
if {![file exists $spef]} {
  error "phase_measure: no parasitics $spef"
}
set extract 0
source flow/signoff_parasitics.tcl

set ::clock_tree_built 1
read_sdc constraints/fcb_top/func.sdc
set_propagated_clock [all_clocks]

# early and late rising arrival at a pin, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "phase_measure: no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

foreach cell [get_cells clk_trunk_*] {
  set name [get_full_name $cell]
  lassign [rise_arrival [get_pins $name/A]] early late
  puts [format "trunk %-22s A %7.1f %7.1f" $name $early $late]
}
foreach index {0 7} {
  lassign [rise_arrival [get_pins u_part$index/clk]] early late
  puts [format "partition u_part%d/clk %7.1f %7.1f" $index $early $late]
}
# registers and SRAMs of the top, each at the mean of its early and late arrival
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match u_part* [get_full_name $pin]]} {
    continue
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *DFF* $ref] && ![string match SDF* $ref]} {
    continue
  }
  lassign [rise_arrival $pin] early late
  set sum [expr {$sum + ($early + $late) / 2}]
  incr count
}
if {$count == 0} {
  error "phase_measure: no register clock pins"
}
puts [format "phase %s: %d registers, mean clk arrival %.1f ps" $corner $count [expr {$sum / $count}]]
