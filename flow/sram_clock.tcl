source flow/fcb_part/setup.tcl
set from [expr {[info exists ::env(SRAM_FROM)] ? $::env(SRAM_FROM) : "5_2_route"}]
set to [expr {[info exists ::env(SRAM_TO)] ? $::env(SRAM_TO) : "5_2_sram"}]
set last_round [expr {[info exists ::env(SRAM_LAST)] && $::env(SRAM_LAST)}]

read_db $results/$from.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# targets and measured arrivals
# The measure session (sram_clock_measure.tcl) has extracted this layout as sign-off does and timed it at SS
# and FF. The layout tool's own extraction reads the same clock pins up to 7 ps earlier, so it is used here
# only for the change that an edit makes, on top of the measured arrival.
proc read_arrivals {file} {
  set arrivals [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> macro ss ff]} {
      error "unreadable line in $file: $line"
    }
    dict set arrivals $macro [list $ss $ff]
  }
  close $channel
  return $arrivals
}
set targets [read_arrivals tests/cases/sram_clock_1.1.txt]
set measured [read_arrivals $results/${from}_sram_clock.txt]

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != [dict size $targets] || [llength $srams] != [dict size $measured]} {
  error "[llength $srams] SRAMs, [dict size $targets] targets and [dict size $measured] measured arrivals"
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at $pin in $corner"
}

proc arrivals {sram} {
  set pin [$sram getName]/clk
  return [list [arrival $pin ss] [arrival $pin ff]]
}

proc arrival_error {got target} {
  return [expr {max(abs([lindex $got 0] - [lindex $target 0]), abs([lindex $got 1] - [lindex $target 1]))}]
}

# clock path of an SRAM
proc pin_buffer {sram} {
  return [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
}

proc clock_gate {sram} {
  return [[[[[pin_buffer $sram] findITerm A] getNet] getFirstOutput] getInst]
}

# delay buffers ahead of the gate, from the tree side
proc delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock_delay* [lindex [split [[$driver getInst] getName] /] end]]} {
      break
    }
    set driver [$driver getInst]
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc tree_net {gate} {
  set chain [delay_chain $gate]
  if {[llength $chain]} {
    return [[[lindex $chain 0] findITerm A] getNet]
  }
  return [[$gate findITerm CLK] getNet]
}

proc master_names {insts} {
  return [lmap inst $insts {[$inst getMaster] getName}]
}

# edits
# Candidates of one length differ only in their cells, so most are timed by swapping cells on the present
# wires. A new buffer goes beside the gate, where its short nets add little wire, and is timed on the wires
# of the net it splits; such estimates came within 1 ps of the routed and extracted arrival.
proc remove_delay {gate} {
  set clock_pin [$gate findITerm CLK]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [$clock_pin getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $clock_pin connect $input_net
}

proc add_delay {gate cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay
}

proc set_master {inst cell} {
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}

proc set_chain {gate cells} {
  set chain [delay_chain $gate]
  while {[llength $chain] > [llength $cells]} {
    remove_delay $gate
    set chain [lrange $chain 0 end-1]
  }
  while {[llength $chain] < [llength $cells]} {
    add_delay $gate [lindex $cells [llength $chain]]
    set chain [delay_chain $gate]
  }
  foreach inst $chain cell $cells {
    set_master $inst $cell
  }
}

# candidates
# Up to three delay buffers of four sizes ahead of the gate and four sizes of pin buffer. A delay buffer adds
# about twice as much at SS as at FF and a larger pin buffer takes a few ps off both, so together they reach
# both corners. Each candidate is timed on the present wires and judged by its worse corner; a buffer more
# or a change costs a fraction of a ps, so that an equal candidate leaves the layout as it is.
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set buffer_cells {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc delay_sets {cells length} {
  if {$length == 0} {
    return [list {}]
  }
  set sets {}
  foreach cell $cells {
    set index [lsearch -exact $cells $cell]
    foreach rest [delay_sets [lrange $cells $index end] [expr {$length - 1}]] {
      lappend sets [concat [list $cell] $rest]
    }
  }
  return $sets
}
set candidates {}
foreach length {0 1 2 3} {
  lappend candidates {*}[delay_sets $delay_cells $length]
}

proc best_setting {sram offset target} {
  global candidates buffer_cells
  set gate [clock_gate $sram]
  set buffer [pin_buffer $sram]
  set present [list [master_names [delay_chain $gate]] [[$buffer getMaster] getName]]
  set best ""
  foreach cells $candidates {
    set_chain $gate $cells
    foreach cell $buffer_cells {
      set_master $buffer $cell
      set got [lmap value [arrivals $sram] shift $offset {expr {$value + $shift}}]
      set cost [expr {[arrival_error $got $target] + 0.3 * [llength $cells]}]
      if {[list $cells $cell] ne $present} {
        set cost [expr {$cost + 0.5}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cells $cell $got]
      }
    }
  }
  lassign $best cost cells cell got
  set_chain $gate $cells
  set_master $buffer $cell
  return [list [expr {[list $cells $cell] ne $present}] $got]
}

# arrivals on the present wires
proc extracted_arrivals {spef} {
  global platform_dir srams
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set result [dict create]
  foreach sram $srams {
    dict set result [$sram getName] [arrivals $sram]
  }
  return $result
}

# report
proc write_report {file} {
  global srams targets measured
  set lines [list "macro tree_net delay_buffers pin_buffer target_ss target_ff arrival_ss arrival_ff error_ss error_ff"]
  foreach sram $srams {
    set name [$sram getName]
    set gate [clock_gate $sram]
    set chain [master_names [delay_chain $gate]]
    lassign [dict get $targets $name] target_ss target_ff
    lassign [dict get $measured $name] got_ss got_ff
    lappend lines [format "%s %s %s %s %.1f %.1f %.1f %.1f %+.1f %+.1f" $name [[tree_net $gate] getName] \
      [expr {[llength $chain] ? [join [lmap cell $chain {regsub {_ASAP7_75t_R$} $cell {}}] ,] : "-"}] \
      [regsub {_ASAP7_75t_R$} [[[pin_buffer $sram] getMaster] getName] {}] $target_ss $target_ff $got_ss $got_ff \
      [expr {$got_ss - $target_ss}] [expr {$got_ff - $target_ff}]]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# clock path nets of an SRAM, from the tree net to its pin
proc clock_nets {sram} {
  set gate [clock_gate $sram]
  set nets [list [tree_net $gate]]
  foreach buffer [delay_chain $gate] {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  lappend nets [[$gate findITerm CLK] getNet] [[[pin_buffer $sram] findITerm A] getNet] [[$sram findITerm clk] getNet]
  return [lsort -unique $nets]
}

# offsets between the two extractions
# The extraction also stops on an open or short, so a layout with a clock net left unrouted goes no further.
set offsets [dict create]
set own [extracted_arrivals $results/${to}_round.spef]
foreach sram $srams {
  set name [$sram getName]
  dict set offsets $name [lmap value [dict get $measured $name] base [dict get $own $name] {expr {$value - $base}}]
  puts [format "SRAM clock: %s measured %.1f %.1f, own extraction %.1f %.1f" $name {*}[dict get $measured $name] \
    {*}[dict get $own $name]]
}

# measured layout within the limit
# Every macro within 10 ps of its target at both corners, as sign-off measures it, ends the rounds. Otherwise
# the layout is changed here and measured again, up to the last round.
set limit 10.0
set worst 0.0
foreach sram $srams {
  set name [$sram getName]
  set worst [expr {max($worst, [arrival_error [dict get $measured $name] [dict get $targets $name]])}]
}
puts [format "SRAM clock: worst error %.1f ps as measured on %s" $worst $from]
if {$worst <= $limit || $last_round} {
  write_report $results/${to}_clock.rpt
  if {$worst > $limit} {
    error [format "SRAM clock: worst error %.1f ps after the last round, over the %.0f ps limit" $worst $limit]
  }
  file delete $results/${to}_round.spef
  write_db $results/$to.odb
  write_def $results/$to.def
  exit
}

# settings, then legalise, route and extract again
# Each pass chooses on the wires of the last routing. Trying candidates rewires the clock path of a macro even
# where its setting stays, so every macro tried is routed again. A macro within 2 ps, or one whose setting
# stayed, is not tried again.
set fine 2.0
set pending {}
foreach sram $srams {
  set name [$sram getName]
  if {[arrival_error [dict get $measured $name] [dict get $targets $name]] > $fine} {
    lappend pending $sram
  }
}
for {set pass 1} {$pass <= 3 && [llength $pending]} {incr pass} {
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set changed {}
  foreach sram $pending {
    set name [$sram getName]
    lassign [best_setting $sram [dict get $offsets $name] [dict get $targets $name]] moved got
    if {$moved} {
      lappend changed $sram
    }
    puts [format "SRAM clock pass %d: %s %s %s, expected %.1f %.1f" $pass $name \
      [master_names [delay_chain [clock_gate $sram]]] [[[pin_buffer $sram] getMaster] getName] {*}$got]
  }

  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  foreach sram $pending {
    lappend nets {*}[clock_nets $sram]
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/${to}_drc.rpt -verbose 1

  set own [extracted_arrivals $results/${to}_round.spef]
  set pending {}
  foreach sram $srams {
    set name [$sram getName]
    set got [lmap value [dict get $own $name] shift [dict get $offsets $name] {expr {$value + $shift}}]
    puts [format "SRAM clock pass %d: %s routed, expected %.1f %.1f" $pass $name {*}$got]
    if {[lsearch -exact $changed $sram] >= 0 && [arrival_error $got [dict get $targets $name]] > $fine} {
      lappend pending $sram
    }
  }
}
file delete $results/${to}_round.spef
check_placement -verbose

set round_to [expr {[info exists ::env(SRAM_ROUND_TO)] ? $::env(SRAM_ROUND_TO) : "${to}_round"}]
write_db $results/$round_to.odb
write_def $results/$round_to.def
