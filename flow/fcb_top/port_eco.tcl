# Input port and broadcast ECO on the routed top
#
# An input port's window at the top is narrow: its budget counts from the mean clock arrival, and 5% on-chip
# variation on both clock paths takes about a tenth of that latency from setup at SS and from hold at FF. The
# hold rounds pad such a path with RVT buffers, whose delay at SS is 2.4 to 3.8 times that at FF, so the
# padding that hold at FF needs costs setup at SS that the window does not have. SLVT cells change less
# between corners. This stage moves the cells of each tight input port path to SLVT and then replaces its
# hold buffers one by one with the SLVT delay cell HB2xp67, until hold at TT and FF has its margin while
# setup at SS keeps its own. Once every buffer is an HB2xp67, the later steps make them HB3xp67 one by one,
# and then HB4xp67.
#
# A port is timed against a reference register chosen at each corner, and several corners in one session
# mix their latencies, so each corner is measured in a session of its own (CORNERS=one
# corner) in OpenROAD, which extracts the wires and times every step as sign-off does (port_measure.tcl).
# Cell swaps keep the wires, so every step is measured on the same parasitics. This session reads the three
# tables, makes the chosen swaps, legalises and routes the nets whose cells changed or moved.

source flow/fcb_top/setup.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_4_eco"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_5_port"}]

# margins over zero, in ps
# A port is changed where its path as it stands keeps less than the hold margin at TT or FF, or less than
# the setup goal at SS. The goal keeps release 1.2's narrowest port window, +13.6 ps of setup, after the
# ECO's own routing: in release 1.3's first layouts 34 scenario ports kept 10.8 to 14.8 ps of setup at SS
# with 20 ps or more of hold at FF, and their own steps gave both sides more, while the ports left as they
# were lost 0.7 to 2.8 ps of setup when the changed nets were routed again. The stage runs twice, the
# second time on the first one's routed result.
set hold_margin 10.0
set setup_margin 10.0
set setup_goal 18.0

read_db $results/$from.odb
set ::clock_tree_built 1
read_sdc constraints/fcb_top/func.sdc
set_propagated_clock [all_clocks]

source flow/fcb_top/port_steps.tcl

# A changed port takes the step with the largest least margin over the three corners, unless the path as it
# stands has a larger one.
proc read_table {file} {
  set handle [open $file]
  set rows [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) cells ?(.*)$} $line -> port cells]} {
      dict set rows $port cells $cells
    } elseif {[regexp {^(\S+) base (\S+)$} $line -> port slack]} {
      dict set rows $port base $slack
    } elseif {[regexp {^(\S+) step (\d+) (\S+)$} $line -> port k slack]} {
      dict set rows $port $k $slack
    } else {
      error "unreadable line in $file: $line"
    }
  }
  close $handle
  return $rows
}
foreach corner {ss tt ff} {
  set table($corner) [read_table $results/${to}_$corner.txt]
}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set changed_cells {}
foreach port $ports {
  set hold_base [expr {min([dict get $table(tt) $port base], [dict get $table(ff) $port base])}]
  set setup_base [dict get $table(ss) $port base]
  if {$hold_base >= $hold_margin && $setup_base >= $setup_goal} {
    continue
  }
  set cells [dict get $table(ff) $port cells]
  set best [list base [expr {min($setup_base - $setup_margin, $hold_base - $hold_margin)}]]
  for {set k 0} {$k <= [last_step $cells]} {incr k} {
    set setup [dict get $table(ss) $port $k]
    set hold [expr {min([dict get $table(tt) $port $k], [dict get $table(ff) $port $k])}]
    set least [expr {min($setup - $setup_margin, $hold - $hold_margin)}]
    if {$least > [lindex $best 1]} {
      set best [list $k $least]
    }
  }
  set chosen [lindex $best 0]
  if {[lindex $best 1] < 0} {
    puts "port ECO: $port reaches no step with both margins; step $chosen leaves [format %.1f [lindex $best 1]] ps"
  }
  if {$chosen eq "base"} {
    continue
  }
  foreach {name master} [step_masters $cells $chosen] {
    if {[get_property [get_cells $name] ref_name] ne $master} {
      replace_cell [get_cells $name] $master
      lappend changed_cells $name
    }
  }
  puts [format "port ECO: %s step %d of %d, setup %.1f ps at SS, hold %.1f ps at TT and %.1f ps at FF" $port $chosen \
    [last_step $cells] [dict get $table(ss) $port $chosen] [dict get $table(tt) $port $chosen] \
    [dict get $table(ff) $port $chosen]]
}

# broadcast trees
# Sign-off, extracting again, read 28 pins of the scan enable and test mode broadcasts up to 31 ps over their
# slew limits, behind BUFx2 and BUFx3 drivers that the flow's extraction had taken as within them. Every
# buffer of the two trees smaller than BUFx6f becomes a BUFx6f.
set resized 0
foreach port {scan_en test_mode} {
  set nets [list [get_nets $port]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_property $pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^BUFx(\d+)} $master -> size]} {
        continue
      }
      if {$size < 6} {
        replace_cell $inst BUFx6f_ASAP7_75t_R
        lappend changed_cells [get_full_name $inst]
        incr resized
      }
      lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
}
puts "port ECO: $resized buffers of the scan enable and test mode trees made BUFx6f"

# legalise and route what changed
source flow/route_edits.tcl
set routed [route_edits $before $changed_cells $results/${to}_drc.rpt]
puts "port ECO: [llength $changed_cells] cells changed, $routed nets routed again"
check_antennas -report_file $results/${to}_antenna.rpt

write_db $results/$to.odb
write_def $results/$to.def
