# sign-off's parasitics of one corner on the final database
# Every driver with a load must be annotated.
read_spef $::env(SPEF)
source flow/annotation.tcl
lassign [unannotated_drivers $::env(ANNOTATION)] unannotated partial dangling loaded
puts "parasitics: $unannotated unannotated and $partial partially annotated drivers, [llength $dangling] without load"
if {[llength $loaded]} {
  error "[llength $loaded] drivers with load have no parasitics in $::env(SPEF), first [lindex $loaded 0]"
}
