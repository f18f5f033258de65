# delay steps of the input port paths, shared by the measure sessions and the apply session
set delay_cells {HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

proc slvt_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL} name
  return $name
}

# cells of the worst path from a port, in path order, without its endpoint register
proc path_cells {port} {
  set path [find_timing_paths -path_delay min -from [get_ports $port] -endpoint_path_count 1]
  set end [get_full_name [[get_property $path endpoint] instance]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {$name ne $end && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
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

# slack of every step of every port path, one corner, as a table for the apply session
proc write_table {file side} {
  set table [open $file w]
  foreach port $::ports {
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
}
