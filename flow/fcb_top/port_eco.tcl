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
# mix their latencies, so each corner is measured in a session of its own (ECO_PHASE=measure, CORNERS=one
# corner), on the parasitics extracted there. Cell swaps keep the wires, so every step is measured on the
# same parasitics. The apply session (ECO_PHASE=apply) reads the three tables, makes the chosen swaps,
# legalises and routes the nets whose cells changed or moved.

source flow/fcb_top/setup.tcl
set phase $::env(ECO_PHASE)
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_4_eco"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_5_port"}]

# Margins over zero, in ps, on the flow's extraction. Sign-off extracts again and chooses its reference
# register itself, so it reads a port some ps apart from this session. On the layouts of release 1.2 it read
# the setup of epoch and scen_valid 15 to 16 ps shorter and their hold at FF 8 ps or more longer than this
# extraction (on those of 1.0, 11 ps shorter on both sides for epoch and 21 ps shorter hold for scen_valid).
# The margins follow the layouts that are built now.
set hold_margin 5.0
set setup_margin 20.0
set delay_cells {HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

read_db $results/$from.odb
set ::clock_tree_built 1
read_sdc constraints/fcb_top/func.sdc
set_propagated_clock [all_clocks]

proc slvt_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL} name
  return $name
}

# cells of the worst path from a port, in path order, without its endpoint register
proc path_cells {port} {
  set path [find_timing_paths -path_delay min -from [get_ports $port] -endpoint_path_count 1]
  set end [get_full_name [get_property [get_property $path endpoint] instance]]
  set cells {}
  foreach point [get_property $path points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst eq "" || [get_full_name $inst] eq "" || [get_full_name $inst] eq $end} {
      continue
    }
    if {[lsearch -exact $cells [get_full_name $inst]] < 0} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

proc port_slack {port side} {
  set path [find_timing_paths -path_delay $side -from [get_ports $port] -endpoint_path_count 1]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# hold buffers of the path, in the top or inside a unit
proc is_hold {name} {
  return [string match hold* [lindex [split $name /] end]]
}

proc hold_buffers {cells} {
  set count 0
  foreach name $cells {
    incr count [is_hold $name]
  }
  return $count
}

proc last_step {cells} {
  return [expr {[llength $::delay_cells] * [hold_buffers $cells]}]
}

# the swaps of step k: every path cell to SLVT, and k single moves of a hold buffer one delay cell up,
# taking the buffers in path order, round after round
proc step_masters {cells k} {
  set count [hold_buffers $cells]
  set masters {}
  set seen 0
  foreach name $cells {
    set master [slvt_name [get_property [get_cells $name] ref_name]]
    if {[is_hold $name]} {
      set moves [expr {$count == 0 ? 0 : $k / $count + ($seen < $k % $count ? 1 : 0)}]
      if {$moves > 0} {
        set master [lindex $::delay_cells [expr {$moves - 1}]]
      }
      incr seen
    }
    lappend masters $name $master
  }
  return $masters
}

set ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match scen_* $name] || $name eq "epoch"} {
    lappend ports $name
  }
}

if {$phase eq "measure"} {
  set corner [lindex $corners 0]
  set side [expr {$corner eq "ss" ? "max" : "min"}]
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/${to}_$corner.spef
  read_spef $results/${to}_$corner.spef
  set table [open $results/${to}_$corner.txt w]
  foreach port $ports {
    set cells [path_cells $port]
    set original {}
    foreach name $cells {
      lappend original $name [get_property [get_cells $name] ref_name]
    }
    puts $table "$port cells [join $cells { }]"
    puts $table [format "%s base %.1f" $port [port_slack $port $side]]
    for {set k 0} {$k <= [last_step $cells]} {incr k} {
      foreach {name master} [step_masters $cells $k] {
        replace_cell [get_cells $name] $master
      }
      puts $table [format "%s step %d %.1f" $port $k [port_slack $port $side]]
    }
    foreach {name master} $original {
      replace_cell [get_cells $name] $master
    }
  }
  close $table
  exit 0
}

# apply
# A port is changed only where its base hold at TT or FF is short of the margin; it takes the first step at
# which all three corners have their margins, or else the step with the largest least margin, unless the
# path as it stands has a larger one.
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
  if {$hold_base >= $hold_margin} {
    continue
  }
  set cells [dict get $table(ff) $port cells]
  set chosen ""
  set best [list base [expr {min([dict get $table(ss) $port base] - $setup_margin, $hold_base - $hold_margin)}]]
  for {set k 0} {$k <= [last_step $cells]} {incr k} {
    set setup [dict get $table(ss) $port $k]
    set hold [expr {min([dict get $table(tt) $port $k], [dict get $table(ff) $port $k])}]
    set least [expr {min($setup - $setup_margin, $hold - $hold_margin)}]
    if {$least > [lindex $best 1]} {
      set best [list $k $least]
    }
    if {$least >= 0} {
      set chosen $k
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $best 0]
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
detailed_placement
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed_cells $name] >= 0 || ([dict exists $before $name] && [dict get $before $name] ne [$inst getLocation])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/${to}_drc.rpt -verbose 1
check_placement -verbose
puts "port ECO: [llength $changed_cells] cells changed, [llength $nets] nets routed again"
check_antennas -report_file $results/${to}_antenna.rpt

write_db $results/$to.odb
write_def $results/$to.def
