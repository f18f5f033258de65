# drivers left without parasitics, from the timer's annotation report written to a file
# A driver that the files leave out is excused only when its pin has no net, or its net no other pin.
# The full adders' unused CON and SN outputs and the loadless SRAM clock buffers are of this kind.
# Returns the counts of unannotated and partially annotated drivers, the excused ones and those with load.
proc unannotated_drivers {annotation} {
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read $annotation"
  }
  set listed [lmap line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set pin
  }]
  if {[llength $listed] != $unannotated + $partial} {
    error "$annotation lists [llength $listed] drivers for $unannotated unannotated and $partial partial"
  }
  set dangling {}
  set loaded {}
  foreach name $listed {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      lappend dangling $name
    } else {
      lappend loaded $name
    }
  }
  return [list $unannotated $partial $dangling $loaded]
}
