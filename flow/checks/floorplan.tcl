set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $results/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
# The 53% is the floorplan's target, judged on the placed database. Later stages add the clock tree, the
# repairs and the hold buffers, and their figure is printed as a note.
if {$block_name eq "fcb_part"} {
  if {$stage eq "3_place"} {
    judge [expr {abs($utilization - 53.0) <= 1.5}] [format "utilization %.1f%%, planned 53%% within 1.5 points" $utilization]
  } else {
    puts [format "note  utilization %.1f%% at %s, after the clock tree and repairs; the target is judged at placement" \
      $utilization $stage]
  }
}

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
set layer_limit [expr {$block_name eq "fcb_part" ? "M6" : "M7"}]
judge [expr {$top_signal eq $layer_limit}] "signal layers $signal_layers end at $layer_limit"
# The signal wiring is read from the stage's DEF, whose NETS section lists each routed segment's layer.
set highest 0
if {[file exists $results/$stage.def]} {
  set handle [open $results/$stage.def]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start >= 0 && $end > $start} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $text $start $end]] {
      set highest [expr {max($highest, [[[$block getTech] findLayer $layer] getRoutingLevel])}]
    }
  }
}
set limit_level [[[$block getTech] findLayer $layer_limit] getRoutingLevel]
judge [expr {$highest <= $limit_level}] "signal wiring stays at or below $layer_limit"

# pins
# Each port lies on its edge and layer: north and south on M5, west and east on M4.
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        return [list north $layer]
      } elseif {[$box yMin] == [$die yMin]} {
        return [list south $layer]
      } elseif {[$box xMin] == [$die xMin]} {
        return [list west $layer]
      } elseif {[$box xMax] == [$die xMax]} {
        return [list east $layer]
      }
      return [list inside $layer]
    }
  }
  return [list none none]
}

if {$block_name eq "fcb_part"} {
  set sides {
    clk north ring_clk north rst_n north ring_rst_n north part_id* north epoch north upd_valid north
    upd_data* north bist_start north bist_done north bist_fail north scan_in* north scan_out* north
    scan_en north test_mode north l1_iq* south l1_valid south l2_iq* south l2_valid south
    ring_in_* west ring_out_* east
  }
} else {
  set sides {
    clk west ring_clk west rst_n west ring_rst_n west scen_valid north scen_data* north scen_ready north
    smp_* south ring_in_* west ring_out_* west epoch west scan_in* west scan_out* west scan_en west
    test_mode west scan_sel* west
  }
}
set layers {north M5 south M5 west M4 east M4}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set wanted $side
      break
    }
  }
  incr pins
  lassign [pin_side $bterm] side layer
  if {$side ne $wanted || $layer ne [dict get $layers $wanted]} {
    lappend misplaced "[$bterm getName] ($side $layer)"
  }
}
judge [expr {[llength $misplaced] == 0}] "$pins pins on their edges and layers [lrange $misplaced 0 4]"

# macros
# Flush with the core edge, R0 or MY with the pin edge towards the middle, in the planned corner or edge.
if {$block_name eq "fcb_part"} {
  set plan {u_state_l1 {north west MY} u_state_l2 {north east R0} u_dline_l1 {south west MY}
    u_dline_l2 {south east R0} u_coef {south {} R0} u_nav {south {} MY} u_bias {south {} R0}}
  dict for {name wanted} $plan {
    lassign $wanted edge side orient
    set found ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
        set found $inst
      }
    }
    if {$found eq ""} {
      judge 0 "$name is placed"
      continue
    }
    set box [$found getBBox]
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {$side eq "west"} {
      set flush [expr {$flush && [$box xMin] == [$core xMin]}]
    } elseif {$side eq "east"} {
      set flush [expr {$flush && [$box xMax] == [$core xMax]}]
    }
    set status [$found getPlacementStatus]
    judge [expr {$flush && [$found getOrient] eq $orient && $status in {FIRM LOCKED COVER}}] \
      "$name [$found getOrient] $status, flush on the $edge $side core edge"
  }

  # keep-outs
  # No cell stands in a macro halo, and the hold strip beside each pin edge is no more than half full.
  set halo [expr {int(2.0 * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  judge [expr {$intruders == 0}] "$intruders cells inside the 2 um macro halos"
  set strips 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      incr strips
      set box [$blockage getBBox]
      set filled 0.0
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set filled [expr {$filled + double($dx) * $dy}]
        }
      }
      set density [expr {100.0 * $filled / ([$box dx] * double([$box dy]))}]
      judge [expr {$density <= [$blockage getMaxDensity] + 5}] \
        [format "hold strip at %.1f %.1f is %.0f%% full" [microns [$box xMin]] [microns [$box yMin]] $density]
    }
  }
  # The strips are placement blockages, which the flow removes once the hold buffers are placed.
  if {$stage eq "3_place"} {
    judge [expr {$strips == 7}] "$strips hold strips, one for each macro"
  } else {
    puts "note  $strips hold strips at $stage; they are judged at placement"
  }
}

# supplies
foreach net {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $net -error_file $results/${stage}_grid_$net.rpt}]}] \
    "$net grid is in one piece and reaches its pins"
}

# constraints
# Every endpoint is timed and every register clocked in the functional mode. An endpoint that only a maximum
# delay bounds, such as a synchronizer's first stage, counts as timed.
read_sdc $sdc_file
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $results/${stage}_check_setup.rpt
set handle [open $results/${stage}_check_setup.rpt]
set gaps 0
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> section]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[string match "unconstrained*" $section]} {
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {[llength [find_timing_paths -to $object -path_delay max]]} {
      continue
    }
  }
  incr gaps
}
close $handle
judge [expr {$gaps == 0}] "$gaps constraint gaps (untimed endpoints, unclocked registers, loops)"

# partitions in one row
# Eight partitions side by side with channels of at most 12 um, in a strip about seven times longer than tall.
if {$block_name eq "fcb_top"} {
  set boxes {}
  for {set index 0} {$index < 8} {incr index} {
    set part [$block findInst u_part$index]
    lappend boxes [$part getBBox]
    judge [expr {[$part getOrient] eq "R0" && [$part getPlacementStatus] in {FIRM LOCKED}}] \
      "u_part$index [$part getOrient] [$part getPlacementStatus]"
  }
  set widest 0.0
  for {set index 1} {$index < 8} {incr index} {
    set gap [microns [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes $index-1] xMax]}]]
    set widest [expr {max($widest, $gap)}]
    judge [expr {$gap > 0 && $gap <= 12.0}] [format "channel %d-%d is %.3f um" [expr {$index - 1}] $index $gap]
    judge [expr {[[lindex $boxes $index] yMin] == [[lindex $boxes 0] yMin]}] "u_part$index in the row of u_part0"
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge [expr {$ratio >= 6.0 && $ratio <= 8.0}] [format "strip %.1f times longer than tall" $ratio]
  set west_room [microns [expr {[[lindex $boxes 0] xMin] - [$core xMin]}]]
  judge [expr {$west_room >= 55.0}] [format "west block %.1f um wide" $west_room]
}

# scan chains
# Each chain runs from its scan_in port through SI and QN to its scan_out port, holds at most 250 flops of one
# clock, and never ends on a synchronizer's first stage. Every scan flop lies on exactly one chain.
source flow/scan/clock_port.tcl

# Repair puts buffers on these nets, so the search goes through buffers and inverters.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm getIoType] eq "INPUT"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm getIoType] eq "INPUT"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [reaches_port $output $name]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set longest 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set problem ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set problem "forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    incr length
    set last $next
    lappend clocks [clock_port [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL" || $length > 10000} {
      set problem "broken after [$next getName]"
      break
    }
  }
  if {$block_name eq "fcb_top"} {
    # the top's chains end in the scan-out select chain
    set ends [expr {$problem eq "" && [llength [$net getITerms]] > 1}]
  } else {
    set ends [expr {$problem eq "" && [reaches_port $net "scan_out\[$chain\]"]}]
  }
  set clocks [lsort -unique $clocks]
  set on_first_stage [expr {$last ne "" && [string match *stage1_q* [$last getName]]}]
  judge [expr {$problem eq "" && $ends && $length <= 250 && [llength $clocks] <= 1 && !$on_first_stage}] \
    "chain $chain: $length flops on $clocks, reaches scan_out\[$chain\] $ends $problem"
  incr chained $length
  set longest [expr {max($longest, $length)}]
  incr chain
}
judge [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on chains, longest $longest"

puts "checks: $failures failed"
if {$failures} {
  exit 1
}
