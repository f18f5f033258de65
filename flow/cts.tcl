set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_db $results/3_place.odb
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM clock gates off the net
# Each SRAM clock pin is driven by its own clock gate. Left on the net, the gates would get a branch of their
# own that runs ahead of the flops. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    set clock_pin [[$gate getInst] findITerm CLK]
    dict set srams $inst [list [$gate getInst] [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
  -max_skew 30

source flow/scan/restitch.tcl

# SRAM clock pins on the nearest leaf
# Each SRAM takes the leaf net whose buffer lies nearest its clock pin among the leaves of its own clock.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set deeper 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          set deeper 1
        }
      }
    }
    if {!$deeper} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {sram root} {
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

proc upstream_nets {net} {
  set chain [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at $pin in $corner"
}

proc arrivals {pin} {
  estimate_parasitics -placement
  return [list [arrival $pin ss] [arrival $pin ff]]
}

proc arrival_error {got reference} {
  return [expr {max(abs([lindex $got 0] - [lindex $reference 0]), abs([lindex $got 1] - [lindex $reference 1]))}]
}

# timing against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock reference
# Release 1.1 hung each SRAM clock pin on the leaf nearest it, through a BUFx6f of its own beside the pin.
# That arrival is measured here at SS and FF as each macro's target, with the same buffer.
set macro_clock {}
dict for {sram entry} $srams {
  lassign $entry gate root
  set name [$sram getName]
  set pin [$sram findITerm clk]
  set gated_net [$pin getNet]
  set leaf [nearest_leaf $sram $root]
  $pin disconnect
  $pin connect $leaf
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
  set reference [arrivals $name/clk]
  set buffer_input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  dict set macro_clock $sram [list $gate $leaf $reference]
}

# SRAM clock gates on the tree
# The gate and the buffer after it add more delay than the leaf buffer they stand in for, so each gate takes
# the latest net up the leaf's branch that reaches the pin no later than the target at SS. Delay buffers
# ahead of the gate then add delay, and a larger buffer at the SRAM pin takes some off, each kept only when
# it brings both corners closer. Gates that share a net load it, so every gate is hung a second time once
# all are on the tree.
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set buffer_cells {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc remove_delay {clock_pin} {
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

# the SRAM pin's own buffer, sized for the least error; larger sizes pull the pin earlier
proc size_buffer {sram reference} {
  global buffer_cells
  set name [$sram getName]
  set buffer [[[$sram findITerm clk] getNet] getFirstOutput]
  set buffer [$buffer getInst]
  set best ""
  set best_error 0
  foreach cell $buffer_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set error [arrival_error [arrivals $name/clk] $reference]
    if {$best eq "" || $error < $best_error - 0.5} {
      set best $cell
      set best_error $error
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return $best_error
}

proc hang_gate {sram gate leaf reference} {
  global delay_cells
  set name [$sram getName]
  set clock_pin [$gate findITerm CLK]
  # The buffers sit in the gate's module, so their names carry its path.
  while {[$clock_pin getNet] ne "NULL" && [string match */sram_clock_delay* [[[[$clock_pin getNet] getFirstOutput] getInst] getName]]} {
    remove_delay $clock_pin
  }
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  set chosen ""
  foreach net [upstream_nets $leaf] {
    $clock_pin connect $net
    set got [arrivals $name/clk]
    $clock_pin disconnect
    set chosen $net
    if {[lindex $got 0] <= [lindex $reference 0] + 2.0} {
      break
    }
  }
  $clock_pin connect $chosen
  set error [size_buffer $sram $reference]
  set delays 0
  while {$delays < 3 && $error > 2.0} {
    set best ""
    set best_error $error
    foreach cell $delay_cells {
      add_delay $gate $cell
      set trial [size_buffer $sram $reference]
      if {$trial < $best_error - 0.5} {
        set best $cell
        set best_error $trial
      }
      remove_delay $clock_pin
    }
    if {$best eq ""} {
      break
    }
    add_delay $gate $best
    set error [size_buffer $sram $reference]
    incr delays
  }
  return [list $name [$chosen getName] $delays $reference]
}

foreach pass {first second} {
  set report {}
  dict for {sram entry} $macro_clock {
    lassign $entry gate leaf reference
    lappend report [hang_gate $sram $gate $leaf $reference]
  }
}

# final SRAM clock arrivals, once every gate is on its net
set lines [list "macro tree_net delay_buffers target_ss target_ff arrival_ss arrival_ff error_ss error_ff"]
estimate_parasitics -placement
foreach row $report {
  lassign $row name net delays reference
  set got [list [arrival $name/clk ss] [arrival $name/clk ff]]
  lappend lines [format "%s %s %d %.4f %.4f %.4f %.4f %+.4f %+.4f" $name $net $delays {*}$reference {*}$got \
    [expr {[lindex $got 0] - [lindex $reference 0]}] [expr {[lindex $got 1] - [lindex $reference 1]}]]
}
set channel [open $results/4_cts_macro_clock.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Hold is left to the repairs on routed wires, since placement's estimate of the short paths is rough.
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def
report_clock_skew -digits 1 > $results/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $results/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/4_cts_hold.rpt
report_wns -digits 1 > $results/4_cts_summary.rpt
report_tns -digits 1 >> $results/4_cts_summary.rpt
report_worst_slack -min -digits 1 >> $results/4_cts_summary.rpt
