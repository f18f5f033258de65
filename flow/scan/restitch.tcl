# scan chains by clock leaf
# Once the tree is built, each chain is stitched again so that its links run between flops of one leaf net.
# Such a link shares its whole clock path, so its hold check sees no skew and no derate on the clock, and
# needs no hold buffer. Leaves are walked as a serpentine over horizontal stripes, one stripe a chain, and
# only the links between two leaves see the tree's skew. Chains keep their scan ports, clock and length.
set block [ord::get_db_block]
set chain_limit 250

source flow/scan/clock_port.tcl

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# chains as the placement stitched them
set chains {}
set channel [open $results/scan_chains.txt r]
while {[gets $channel line] >= 0} {
  lassign $line index name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan restitch: no instance $name"
  }
  dict lappend chains $index $inst
}
close $channel

# chain heads and tails
# The head is the net at the first flop's scan input. The tail is the input that takes the chain's last bit:
# in a partition the input of the scan_out port's own repeaters, and at the top the inputs of the chain's
# stage of the scan-out select chain, found through the buffers and inverter pairs that repair put in.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Repair may feed the port from a net that functional logic shares, through an inverter of that logic. The
# walk back stops at the first net with another load, and the tail is the input of the port's own repeaters
# there, so that no functional connection is moved. The chain's polarity at the port may change.
proc tail_to_port {block index last} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  while {$net ne [$last getNet] && ($tail eq "" || [sinks $net] == 1)} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

# The select stage may take the chain's bit on more than one input.
proc tail_to_select {last} {
  set found {}
  set pending [list [$last getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match u_scan_mux/* [$inst getName]]} {
        lappend found $iterm
      } elseif {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set heads {}
set tails {}
set domains {}
dict for {index chain} $chains {
  dict set heads $index [[[lindex $chain 0] findITerm SI] getNet]
  set last [[lindex $chain end] findITerm QN]
  set tail [tail_to_port $block $index $last]
  if {$tail eq ""} {
    set tail [tail_to_select $last]
  }
  if {![llength $tail]} {
    error "scan restitch: chain $index leads neither to scan_out\[$index\] nor to a scan-out select stage"
  }
  dict set tails $index $tail
  dict lappend domains [clock_port [[[lindex $chain 0] findITerm CLK] getNet]] $index
}

# units and leaves
# A synchronizer's second stage stays right behind its first stage.
set old_nets {}
proc units_of {chain} {
  set units {}
  for {set at 0} {$at < [llength $chain]} {incr at} {
    set inst [lindex $chain $at]
    set unit [list $inst]
    if {[regexp {^(.*)stage1_q(.*)$} [$inst getName] -> head tail]} {
      set next [lindex $chain [expr {$at + 1}]]
      if {$next eq "" || [$next getName] ne "${head}stage2_q$tail"} {
        error "scan restitch: [$inst getName] is not followed by its second stage"
      }
      lappend unit $next
      incr at
    }
    lappend units $unit
  }
  return $units
}

# order of one clock's chains
proc order_domain {indices chains} {
  global chain_limit
  set leaves {}
  set total 0
  foreach index $indices {
    foreach unit [units_of [dict get $chains $index]] {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $unit
      incr total [llength $unit]
    }
  }

  # leaves by their centre
  set clusters {}
  dict for {leaf units} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $units {
      lassign [location [lindex $unit 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $units]
    lappend clusters [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $units]
  }
  set clusters [lsort -real -index 1 $clusters]

  # stripes of equal length
  # A leaf that straddles a cut is split by height, which adds no link between leaves.
  set stripes {}
  set stripe {}
  set done 0
  set cut 1
  set count [llength $indices]
  foreach cluster $clusters {
    lassign $cluster x y units
    set units [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [location [lindex $unit 0]] 1]}]]
    set units [lmap entry $units {lindex $entry 0}]
    set part {}
    foreach unit $units {
      if {$cut < $count && $done >= round(double($cut) * $total / $count)} {
        if {[llength $part]} {
          lappend stripe [list $x $y $part]
        }
        lappend stripes $stripe
        set stripe {}
        set part {}
        incr cut
      }
      lappend part $unit
      incr done [llength $unit]
    }
    lappend stripe [list $x $y $part]
  }
  lappend stripes $stripe
  if {[llength $stripes] != $count} {
    error "scan restitch: [llength $stripes] stripes for $count chains"
  }

  # serpentine over leaves, nearest neighbour inside a leaf
  set ordered {}
  set position ""
  for {set at 0} {$at < $count} {incr at} {
    set row [lsort -real -index 0 [lindex $stripes $at]]
    if {$at % 2} {
      set row [lreverse $row]
    }
    set chain {}
    foreach cluster $row {
      set pending [lindex $cluster 2]
      while {[llength $pending]} {
        set best 0
        if {$position ne ""} {
          set best_distance ""
          for {set k 0} {$k < [llength $pending]} {incr k} {
            set d [distance $position [location [lindex [lindex $pending $k] 0]]]
            if {$best_distance eq "" || $d < $best_distance} {
              set best $k
              set best_distance $d
            }
          }
        }
        set unit [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend chain {*}$unit
        set position [location [lindex $unit end]]
      }
    }
    if {[llength $chain] > $chain_limit} {
      error "scan restitch: chain of [llength $chain] flops, over $chain_limit"
    }
    lappend ordered $chain
  }
  return $ordered
}

set new_chains {}
dict for {clock indices} $domains {
  set indices [lsort -integer $indices]
  foreach index $indices chain [order_domain $indices $chains] {
    dict set new_chains $index $chain
  }
}

# rewire
dict for {index chain} $chains {
  foreach inst $chain {
    set pin [$inst findITerm SI]
    dict set old_nets [[$pin getNet] getName] 1
    $pin disconnect
  }
  foreach tail [dict get $tails $index] {
    dict set old_nets [[$tail getNet] getName] 1
    $tail disconnect
  }
}
set report [open $results/scan_chains_cts.txt w]
dict for {index chain} [lsort -integer -stride 2 -index 0 $new_chains] {
  set previous [dict get $heads $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    puts $report "$index [$inst getName]"
  }
  foreach tail [dict get $tails $index] {
    $tail connect $previous
  }
}
close $report

# buffers left without loads
# Placement's repairs may have buffered an old link. Such buffers now drive nothing and go, with their nets.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend pending [$input getName]
    }
  } elseif {$driver eq "NULL"} {
    odb::dbNet_destroy $net
  }
}

set links 0
set across 0
dict for {index chain} $new_chains {
  for {set at 1} {$at < [llength $chain]} {incr at} {
    incr links
    if {[[[lindex $chain $at] findITerm CLK] getNet] ne [[[lindex $chain [expr {$at - 1}]] findITerm CLK] getNet]} {
      incr across
    }
  }
}
puts "scan restitch: [dict size $new_chains] chains, longest [tcl::mathfunc::max {*}[lmap {index chain} $new_chains {llength $chain}]] flops,\
  $across of $links links between leaves, $removed buffers removed"
