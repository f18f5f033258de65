# scan stitching by location
# Chains hold at most 250 flops of one clock. The last chain takes the ring_clk flops and the others share the
# clk flops. A synchronizer's first stage is always followed by its own second stage, so that it feeds nothing
# else and no chain ends on it.
set block [ord::get_db_block]
set chain_limit 250
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set ring_chain [expr {$chain_count - 1}]

source flow/scan/clock_port.tcl

# flops by clock, synchronizer pairs as one unit
set units {}
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)stage2_q(.*)$} $name]} {
    dict set second_stages $name $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $second_stages $name]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {^(.*)stage1_q(.*)$} $name -> head tail]} {
    set partner "${head}stage2_q$tail"
    if {![dict exists $second_stages $partner]} {
      error "scan stitch: no second stage for $name"
    }
    lappend unit [dict get $second_stages $partner]
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend units $clock [list {*}[$inst getLocation] $unit]
}

# order by location
# Units are sorted into one horizontal stripe a chain and walked east and west in turn, so that each chain is
# a short serpentine over its own stripe.
proc serpentine {units stripes} {
  set ordered {}
  set by_height [lsort -integer -index 1 $units]
  set size [expr {double([llength $by_height]) / $stripes}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {int(round($stripe * $size))}]
    set last [expr {int(round(($stripe + 1) * $size)) - 1}]
    set row [lsort -integer -index 0 [lrange $by_height $first $last]]
    if {$stripe % 2} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

set chains {}
dict for {clock clock_units} $units {
  if {$clock eq "ring_clk"} {
    set index $ring_chain
    set count 1
  } elseif {$clock eq "clk"} {
    set index 0
    set count $ring_chain
  } else {
    error "scan stitch: flops on an unknown clock '$clock'"
  }
  set ordered [serpentine $clock_units $count]
  set total [llength [concat {*}$ordered]]
  set last [expr {$index + $count - 1}]
  set chain {}
  set done 0
  set cut 1
  foreach unit $ordered {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= round(double($cut) * $total / $count) && $index < $last} {
      dict set chains $index $chain
      incr index
      incr cut
      set chain {}
    }
  }
  dict set chains $index $chain
}
dict for {index chain} $chains {
  if {[llength $chain] > $chain_limit} {
    error "scan stitch: chain $index holds [llength $chain] flops, over $chain_limit"
  }
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dangling $input
  }
}

# stitch
# A chain runs from its scan_in port to its scan_out port. At the top, scan_in also feeds the partitions and
# the top's stage of the scan-out select chain, which stands in for the top's chains in the RTL: the chain is
# put in front of that stage, and the partitions keep the broadcast.
set report [open $results/scan_chains.txt w]
dict for {index chain} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set tail {}
  foreach iterm [$previous getITerms] {
    if {![[$iterm getInst] isBlock]} {
      lappend tail $iterm
    }
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    puts $report "$index [$inst getName]"
  }
  if {[llength $tail]} {
    foreach iterm $tail {
      $iterm disconnect
      $iterm connect $previous
    }
  } else {
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dangling $tied
  }
}
close $report
puts "scan stitch: [dict size $chains] chains, longest [tcl::mathfunc::max {*}[lmap {index chain} $chains {llength $chain}]] flops"
