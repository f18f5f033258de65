set results $::env(RESULTS)
set out $::env(OUT)
set block_name fcb_top
source flow/read_lefs.tcl
read_def $results/6_final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# kit resistances
# Ohm a square for wires and ohm a cut for vias, as sign-off's static drop step takes them. The platform's
# LEF has none, and its extraction rules give M7 to M9 far less than this.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# layers taken as ideal
# For finding where the drop accrues: IDEAL lists layers whose resistance is made negligible.
if {[info exists ::env(IDEAL)]} {
  foreach layer $::env(IDEAL) {
    [$tech findLayer $layer] setResistance 1e-5
  }
}

# mesh variant
# MESH names a grid script with other M8 and M9 straps. Signals end at M7, so their wiring stays.
if {[info exists ::env(MESH)]} {
  pdngen -ripup
  pdngen -reset
  source $::env(MESH)
}

# instance power
# One line an instance, its name and watts, from a sign-off power run; the partitions carry their own runs'
# total.
set watts [dict create]
set handle [open $::env(POWER)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $handle
# A power file from an earlier layout misses the cells that later repairs renamed; their power is left out
# and stated, and more than 1% left out stops the estimate.
set total 0.0
dict for {name value} $watts {
  set total [expr {$total + $value}]
}
set found 0.0
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set found [expr {$found + [dict get $watts $name]}]
    incr count
  }
}
puts [format "instances with power: %d of %d, %.3f of %.3f mW" $count [dict size $watts] [expr {$found * 1e3}] \
  [expr {$total * 1e3}]]
if {$found < 0.99 * $total} {
  error "ir_estimate: more than 1% of the power of $::env(POWER) is on instances missing from the layout"
}

# sources
# The bump pads as feed squares on M9, one file a net.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
}
set net $::env(NET)
analyze_power_grid -net $net -vsrc $::env(SOURCES) -voltage_file $out/$net.voltage.csv \
  -enable_em -em_outfile $out/$net.current.csv
