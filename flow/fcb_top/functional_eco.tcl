# top: new cells keep clear of the epoch and scenario port registers
# Those windows are the top's thinnest, so no new cell or wire may crowd their registers. Each register
# reached from an epoch or scen_* port through its buffers gets a placement blockage 5 um beyond its outline
# while the new cells are legalized.
set port_register_halo 5000
set port_register_boxes {}

proc port_registers {net seen} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      lappend found {*}[port_registers [[$inst findITerm Y] getNet] $seen]
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ne "epoch" && ![string match scen_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set registers [port_registers $net {}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[$driver getInst] getFirstInput] getNet]
      set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
    }
    if {$driver ne "NULL"} {
      lappend registers [$driver getInst]
    }
  }
  foreach inst $registers {
    set box [$inst getBBox]
    lappend port_register_boxes [list [expr {[$box xMin] - $port_register_halo}] [expr {[$box yMin] - $port_register_halo}] \
      [expr {[$box xMax] + $port_register_halo}] [expr {[$box yMax] + $port_register_halo}]]
  }
}
puts "eco: [llength $port_register_boxes] port registers kept clear"

proc eco_keep_away {x y} {
  foreach box $::port_register_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set y [expr {($y - $y1 < $y2 - $y) ? $y1 - 1000 : $y2 + 1000}]
    }
  }
  return [list $x $y]
}

set port_blockages {}
proc eco_blockages_on {} {
  foreach box $::port_register_boxes {
    lappend ::port_blockages [odb::dbBlockage_create $::block {*}$box]
  }
}

proc eco_blockages_off {} {
  foreach blockage $::port_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::port_blockages {}
}
