set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set eco_results $::env(ECO_RESULTS)
set edits $::env(ECO_EDITS)

read_db $results/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/$block_name/functional_eco.tcl

# released design as found
set released_insts {}
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [$inst getPlacementStatus]
}
set released_wires {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set released_wires [$net getName] [llength [$net getITerms]]
  }
}

# edit primitives
# The patch file names new cells and nets of the patched netlist, and the released pins and ports that
# its cones start from. A port is tapped behind its input buffer, where the released logic reads it.
set touched_nets {}
set cut_nets {}
set new_insts {}
set tie_nets {}

# The top's clock nets are dont_touch. A new flop is connected to its leaf with the mark lifted for that
# one connection.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc reference_net {kind args} {
  switch $kind {
    new {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
      return $net
    }
    pin {
      lassign $args name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no released instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
      }
      return $net
    }
    port {
      return [port_net [lindex $args 0]]
    }
    const {
      set value [lindex $args 0]
      if {![dict exists $::tie_nets $value]} {
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco/tie_$value"]
        lappend ::new_insts $inst
        set net [odb::dbNet_create $::block "eco/tie_${value}_net"]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        dict set ::tie_nets $value $net
      }
      return [dict get $::tie_nets $value]
    }
  }
  error "eco: unknown reference $kind"
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  lappend ::new_insts [odb::dbInst_create $::block $cell $name]
}

# New flops take the scan twin of their cell, the clock net of a released flop of the same clock, and the
# scan enable of that flop. They join a scan chain after placement.
set new_registers {}
proc eco_register {name master sibling} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "eco: no scan twin for $master"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  set reference [$::block findInst $sibling]
  set clock [[$reference findITerm CLK] getNet]
  attach [$inst findITerm CLK] $clock
  attach [$inst findITerm SE] [[$reference findITerm SE] getNet]
  touch $clock
  lappend ::new_insts $inst
  lappend ::new_registers $inst
}

proc eco_connect {name pin kind args} {
  set net [reference_net $kind {*}$args]
  set inst [$::block findInst $name]
  attach [$inst findITerm $pin] $net
  touch $net
}

proc eco_rewire {name pin kind args} {
  set inst [$::block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  detach $iterm
  if {$old ne "NULL"} {
    touch $old
    lappend ::cut_nets $old
  }
  eco_connect $name $pin $kind {*}$args
}

proc eco_clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# sweep
# Gates that drive nothing once the changed pins are rewired are removed, back to the first gate that still
# has a load. Flops, macros, blocks and port buffers are never removed.
set removed_insts {}
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match SDF* [$master getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_insts [$inst getName]
  dict unset ::touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    sweep $input
  }
}

# patch
remove_fillers
source $edits
foreach net $cut_nets {
  sweep $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed_insts] removed"
foreach name $removed_insts {
  puts "eco: removed $name"
}

# placement
# A new cell goes to the mean of its neighbours: the new cells on its nets, and on each released net the
# released pin nearest to it. Rounds of this let a cone settle between the pins it reads and the pin it
# drives. Then each leaf signal is tapped from the copy of its net, behind the released buffers, that lies
# nearest to the new cell, so that no new pin hangs on a long wire from a distant register. The cells are
# legalized last, with every released cell locked, so that no released cell moves.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}

proc is_new {inst} {
  dict exists $::new_names [$inst getName]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend nets $net
    }
  }
  return $nets
}

proc neighbour_points {inst} {
  set points {}
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  foreach net [signal_nets $inst] {
    set nearest {}
    set nearest_distance {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      lassign [$cell getLocation] ox oy
      if {[is_new $cell] || !$placed} {
        lappend points [list $ox $oy]
        continue
      }
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [list $ox $oy]
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      lappend points $nearest
    }
  }
  return $points
}

proc place_round {} {
  set moves {}
  foreach inst $::new_insts {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend moves $inst [eco_keep_away [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  foreach {inst location} $moves {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
}

# copies of a net behind non-inverting buffers
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_new $inst] || [[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend copies {*}[buffered_copies $output]
    }
  }
  return $copies
}

proc nearest_released_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[is_new $cell]} {
      continue
    }
    lassign [$cell getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc retap {} {
  foreach inst $::new_insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $::released_wires [$net getName]]} {
        continue
      }
      set best $net
      set best_distance [nearest_released_pin $net $x $y]
      foreach copy [lrange [buffered_copies $net] 1 end] {
        set distance [nearest_released_pin $copy $x $y]
        if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        detach $iterm
        attach $iterm $best
        touch $best
        if {[llength [$net getITerms]] == [dict get $::released_wires [$net getName]]} {
          dict unset ::touched_nets [$net getName]
        }
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] taps [$best getName] for [$net getName]"
      }
    }
  }
}

foreach round {1 2 3 4} {
  foreach inst $new_insts {
    if {![$inst isPlaced]} {
      set points [neighbour_points $inst]
      if {[llength $points]} {
        set x 0
        set y 0
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation {*}[eco_keep_away [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco: no place found for [$inst getName]"
  }
}
foreach round {1 2 3 4 5 6 7 8} {
  place_round
}
retap
foreach round {1 2 3 4} {
  place_round
}

foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
eco_blockages_on
detailed_placement
eco_blockages_off
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_insts $name]} {
    $inst setPlacementStatus [dict get $released_insts $name]
  }
}
check_placement -verbose

# scan
# Each new flop goes into the chain of its clock after the nearest flop of that chain that is neither the
# chain's last flop nor a synchronizer's first stage. The path to the next flop's SI keeps its buffers.
set chain_file [open $results/scan_chains.txt]
set chain_of {}
set chains {}
foreach line [split [string trim [read $chain_file]] "\n"] {
  regexp {^(\d+) (.*)$} $line -> index name
  dict lappend chains $index $name
  dict set chain_of $name $index
}
close $chain_file

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $iterm
    }
    if {$pin eq "A" && ([string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]])} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return [$inst findITerm A]
      }
    }
  }
  return ""
}

foreach inst $new_registers {
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  dict for {index names} $chains {
    foreach name [lrange $names 0 end-1] {
      if {[string match *stage1_q* $name]} {
        continue
      }
      set candidate [$block findInst $name]
      if {[eco_clock_root [[$candidate findITerm CLK] getNet]] ne [eco_clock_root $clock]} {
        break
      }
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of the clock of [$inst getName]"
  }
  set previous [[$best findITerm QN] getNet]
  set next [scan_successor $previous]
  if {$next eq ""} {
    error "eco: no scan successor after [$best getName]"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm QN] connect $output
  }
  detach $next
  attach $next $output
  attach [$inst findITerm SI] $previous
  touch $previous
  touch $output
  set index [dict get $chain_of [$best getName]]
  set names [dict get $chains $index]
  set position [lsearch -exact $names [$best getName]]
  dict set chains $index [linsert $names [expr {$position + 1}] [$inst getName]]
  puts "eco: [$inst getName] joins chain $index after [$best getName]"
}

set chain_file [open $eco_results/scan_chains.txt w]
dict for {index names} $chains {
  if {[llength $names] > 250} {
    error "eco: chain $index holds [llength $names] flops, over 250"
  }
  foreach name $names {
    puts $chain_file "$index $name"
  }
}
close $chain_file

# routing
# Only nets whose pins changed lose their wires. The router keeps the rest as routed.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_results/eco_route_drc.rpt -verbose 0
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# record
set report [open $eco_results/eco_changes.txt w]
foreach inst $new_insts {
  puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_insts {
  puts $report "removed $name"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "rerouted $name"
}
close $report

write_db $eco_results/6_final.odb
write_def $eco_results/6_final.def
write_verilog $eco_results/6_final.v
write_verilog -include_pwr_gnd $eco_results/6_final_pg.v

# extraction
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_results/6_final.spef
