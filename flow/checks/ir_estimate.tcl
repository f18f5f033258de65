source flow/fcb_top/setup.tcl
read_db $results/6_final.odb

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# mesh variant
# MESH names a copy of the top's grid script with other M8 and M9 straps; the signal wiring stays, since
# signals end at M7.
if {[info exists ::env(MESH)]} {
  pdngen -ripup
  pdngen -reset
  source $::env(MESH)
}

foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -corner tt -vsrc $::env(SOURCES)_[string tolower $net].csv}
  foreach line [split $text \n] {
    if {[regexp {Worstcase IR drop|Percentage drop} $line]} {
      puts "$net [string trim $line]"
    }
  }
}
