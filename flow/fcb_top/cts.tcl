source flow/fcb_top/setup.tcl

read_db $results/3_place.odb
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# trunks
# Each clock climbs from its west pin into the north channel and runs east on a chain of buffers. The clk
# trunk ends above the middle of the partition row, where the distribution below starts; the ring_clk trunk
# ends near it and the tree is built from its last net only, so the trunk is not buffered again. Trunk nets
# are kept from later buffering, which would put slower cells into them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set part_top [expr {double([[[$block findInst u_part0] getBBox] yMax]) / $dbu}]
set channel_top [expr {double([$die yMax]) / $dbu - 2.16}]

create_ndr -name clock_trunk -width *2 -spacing *2

proc keep_net {name} {
  assign_ndr -ndr clock_trunk -net $name
}

# Clock wires run horizontally on M6 only, where a double-width wire has about 6 ohm/um. The clk trunk's
# BUFx16f buffers stand about 150 um apart, those of ring_clk's BUFx6f trunk 100 um.
proc build_trunk {clock cell points} {
  set net [get_nets $clock]
  set trunk_nets [list $clock]
  set buffers {}
  set index 0
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $cell -net $net -location $point \
      -buffer_name ${clock}_trunk_$index -net_name ${clock}_trunk_$index]
    lappend buffers $buffer
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    lappend trunk_nets [get_full_name $net]
    incr index
  }
  foreach name [lrange $trunk_nets 0 end-1] {
    keep_net $name
  }
  set_dont_touch $buffers
  return [lindex $trunk_nets end]
}

proc trunk_points {pin_y channel_y x_start x_end step} {
  set points {}
  for {set y [expr {$pin_y + 50.0}]} {$y < $channel_y} {set y [expr {$y + $step}]} {
    lappend points [list $x_start $y]
  }
  set count [expr {int(ceil(($x_end - $x_start) / $step))}]
  for {set index 0} {$index <= $count} {incr index} {
    lappend points [list [expr {$x_start + $index * ($x_end - $x_start) / $count}] $channel_y]
  }
  return $points
}

proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([lindex [$bterm getFirstPinLocation] 2]) / $dbu}]
}

# partition clock pins, west to east
proc part_pin_x {index clock} {
  set block [ord::get_db_block]
  set iterm [[$block findInst u_part$index] findITerm $clock]
  set box [$iterm getBBox]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
}
set pin_x {}
for {set index 0} {$index < 8} {incr index} {
  lappend pin_x [part_pin_x $index clk]
}
set row_middle [expr {([lindex $pin_x 0] + [lindex $pin_x 7]) / 2}]

set clk_y [expr {$part_top + 0.35 * ($channel_top - $part_top)}]
set ring_y [expr {$part_top + 0.65 * ($channel_top - $part_top)}]
# The clk trunk begins with a phase stage, a buffer 6 um from the pin, which sets the boundary clock phase
# (clocking document) without changing the distribution below. With it the trunk's end came 11 ps later at SS
# and the mean clk arrival at the top's registers 1.287 ns, against 1.247 ns without it, on the port stage's
# parasitics (run 042, flow/fcb_top/phase_measure.tcl); the balance below gave the rest.
set clk_points [trunk_points [pin_y clk] $clk_y 8.0 $row_middle 150.0]
set clk_points [linsert $clk_points 0 [list 8.0 [expr {[pin_y clk] + 6.0}]]]
set clk_root [build_trunk clk BUFx16f_ASAP7_75t_R $clk_points]
set ring_root [build_trunk ring_clk BUFx6f_ASAP7_75t_R [trunk_points [pin_y ring_clk] $ring_y 10.0 \
  [expr {$row_middle + 2.0}] 100.0]]
puts "trunks: clk to $clk_root, ring_clk to $ring_root"

# clk distribution
# From the trunk end a tree of equal branches runs along the north channel: to the middle of partitions 0 to
# 3 and of 4 to 7, then to the middle of each pair, then to a tap above each partition's clock pin. Branches
# of one level have the same length and the same BUFx16f repeaters, at most 185 um apart, so the eight taps are
# reached together. Each tap drives its partition's clock pin and the head of the top's own tree for the
# registers and clock gates nearest that partition. The top's registers are clocked after the head, and the
# partition's after its own insertion delay, so the balancing step below adds delay at the heads, not at the
# partition pins.
proc sink_pins {net_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![string match u_part* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name [$pin instance]]]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc nearest {x points} {
  set best 0
  set distance 1e9
  set index 0
  foreach point $points {
    if {abs($x - $point) < $distance} {
      set distance [expr {abs($x - $point)}]
      set best $index
    }
    incr index
  }
  return $best
}

# a chain of repeaters from the net of the first load pin's driver to the loads, ending at the last point
proc branch {loads points name} {
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads -location $point \
      -buffer_name ${name}_$index -net_name ${name}_$index]
    keep_net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $loads
}

proc spread {x_from x_to y step} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $step)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [list [expr {$x_from + $index * ($x_to - $x_from) / $count}] $y]
  }
  return $points
}

# Clock gates stand among their registers: a gate left next to the logic that drives its enable, in the
# middle of the strip, would send its branch to a drop register set above a far partition.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] > 0} {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Registers and clock gates of a region hang on two heads. A gate's branch adds the gate and its own tree,
# so the gates are taken from the tap by a head of their own, not from the leaves of the register tree.
set region_pins [dict create]
foreach pin [sink_pins $clk_root] {
  set kind [expr {[string match ICG* [get_property [$pin instance] ref_name]] ? "gate" : "leaf"}]
  dict lappend region_pins [list [nearest [lindex [pin_location $pin] 0] $pin_x] $kind] $pin
}
set heads [dict create]
set tap_inputs {}
for {set index 0} {$index < 8} {incr index} {
  set x [lindex $pin_x $index]
  set loads [list [get_pins u_part$index/clk]]
  foreach kind {leaf gate} offset {3.0 5.0} cell {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
    if {![dict exists $region_pins [list $index $kind]]} {
      continue
    }
    set head [insert_buffer -buffer_cell $cell -load_pins [dict get $region_pins [list $index $kind]] \
      -location [list $x [expr {$clk_y - $offset}]] -buffer_name clk_${kind}_$index -net_name clk_${kind}_$index]
    dict set heads [list $index $kind] \
      [get_full_name [get_nets -of_objects [get_pins -of_objects $head -filter "direction == output"]]]
    lappend loads [get_pins -of_objects $head -filter "direction == input"]
  }
  lappend tap_inputs [branch $loads [list [list $x $clk_y]] clk_tap_$index]
}
# One level of the distribution: each pair of neighbouring branches is joined at its middle, with repeaters
# on the way from the middle to each of the two.
proc join_pairs {xs inputs y child parent} {
  set joined_x {}
  set joined_inputs {}
  for {set pair 0} {$pair < [llength $xs] / 2} {incr pair} {
    set x [expr {([lindex $xs [expr {2 * $pair}]] + [lindex $xs [expr {2 * $pair + 1}]]) / 2}]
    lappend joined_x $x
    set loads {}
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set points [lrange [spread $x [lindex $xs $index] $y 185.0] 0 end-1]
      lappend loads {*}[branch [lindex $inputs $index] $points ${child}${index}_$pair]
    }
    lappend joined_inputs [branch $loads [list [list $x $y]] ${parent}_$pair]
  }
  return [list $joined_x $joined_inputs]
}
lassign [join_pairs $pin_x $tap_inputs $clk_y clk_tap clk_pair] pair_x pair_inputs
lassign [join_pairs $pair_x $pair_inputs $clk_y clk_pair clk_half] half_x half_inputs
foreach half {0 1} {
  set points [lrange [spread $row_middle [lindex $half_x $half] $clk_y 185.0] 0 end-1]
  branch [lindex $half_inputs $half] $points clk_root_$half
}
keep_net $clk_root
detailed_placement
puts "distribution: taps at [join [lmap x $pin_x {format %.1f $x}] { }] um, heads [join [dict values $heads] { }]"

# gated branches
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}

# small nets and split nets
# The tree builder gives a net of a few sinks a tree as deep as the strip is long. A net with at most 16 sinks
# gets no tree: its sinks are grouped by where they lie (north channel, south channel, west block), and a
# group far from the driver gets a buffer of its own at its middle. A larger net whose sinks lie on more than
# one side of a partition is split the same way, every group with a buffer of its own, and each part with
# more than 16 sinks gets a tree of its own: built as one, a tap's registers in both channels once came out 11 buffers deep, with 490 ps of
# latency against about 200 for the other taps, and the balance then delayed every other group to it.
set part_bottom [expr {double([[[$block findInst u_part0] getBBox] yMin]) / $dbu}]
proc side_groups {net_name part_top part_bottom} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set y [lindex [pin_location $pin] 1]
    dict lappend groups [expr {$y > $part_top ? "north" : ($y < $part_bottom ? "south" : "west")}] $pin
  }
  return $groups
}

# returns the nets of the buffers added; a group nearer the driver than reach keeps the driver
proc local_buffers {net_name part_top part_bottom {reach 25.0}} {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_location $driver] driver_x driver_y
  set added {}
  dict for {side pins} [side_groups $net_name $part_top $part_bottom] {
    set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
        -buffer_name clk_local -net_name clk_local]
      lappend added [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    }
  }
  return $added
}

proc sink_count {net_name} {
  return [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
}

set tree_nets {}
set local_count 0
set split_count 0
foreach name [concat [dict values $heads] $gated] {
  if {[sink_count $name] <= 16} {
    incr local_count [llength [local_buffers $name $part_top $part_bottom]]
  } elseif {[dict size [side_groups $name $part_top $part_bottom]] > 1} {
    incr split_count
    foreach part [local_buffers $name $part_top $part_bottom -1.0] {
      if {[sink_count $part] > 16} {
        lappend tree_nets $part
      }
    }
  } else {
    lappend tree_nets $name
  }
}
puts "small nets: $local_count local buffers; $split_count nets split by side; [llength $tree_nets] nets left to the tree builder"

# tree
# Nets behind the clock gates are listed with the heads, since the builder takes only the nets that it is
# given. It balances the gates' clock pins but not the branches behind them, which the next step evens out.
clock_tree_synthesis -clk_nets [concat $tree_nets $ring_root] -no_timing -no_tree_balance \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
  -max_skew 30

# leaf balance
# The builder balances the clock gates' own pins with the registers but not the branches behind the gates, and
# the partition pins come out too early or too late for the partition's own insertion delay. Every group of
# sinks (the registers on one leaf net, those behind one clock gate, a partition clock pin) is measured at SS,
# and every early group gets delay buffers ahead of it until it meets the latest. A partition pin aims at that
# arrival less the partition's insertion delay, the mean of the early and late clock tree paths of its view.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc view_insertion {lib_file pin} {
  set text [read [open $lib_file]]
  regexp -indices "pin\\(\"?$pin\"?\\)" $text at
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp -start [lindex $at 0] "$type;\\s*cell_rise\\(\\w+\\)\\s*\\u007b\\s*values\\(\"(\[^\"\]*)\"" $text -> values
    set total [expr {$total + [lindex [split $values ,] 2]}]
  }
  return [expr {$total / 2}]
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc sink_groups {clock} {
  set groups {}
  foreach pin [get_pins u_part*/$clock] {
    dict lappend groups [list pin [get_full_name $pin]] $pin
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set root $net
    set gate ""
    while {1} {
      set driver [get_pins -of_objects $root -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_property [$driver instance] ref_name]
      if {[string match ICG* $cell]} {
        set gate [get_full_name [$driver instance]]
        break
      }
      if {![string match BUF* $cell] || ![string match "clkbuf_*" [get_name [$driver instance]]]} {
        break
      }
      set root [get_nets -of_objects [get_pins [get_full_name [$driver instance]]/A]]
    }
    if {$gate ne ""} {
      dict lappend groups [list gate $gate] $pin
    } else {
      dict lappend groups [list leaf [get_full_name $net]] $pin
    }
  }
  return $groups
}

# The first buffer drives the group's sinks. A group on a local buffer has no tree, so its sinks lie where the
# placer put them: in run 035 sixteen registers over 106 um behind a BUFx4f delay buffer had 85 ps of clock
# edge at TT, against sign-off's 60 (BUFx8: 55 ps, BUFx12f: 44 ps on the same wires). Such a group's first
# delay buffer is a BUFx12f, named so that the next round knows the group again.
proc delay_pins {loads count cell {first_cell ""}} {
  for {set index 0} {$index < $count} {incr index} {
    if {$index == 0 && $first_cell ne ""} {
      set buffer [insert_buffer -buffer_cell $first_cell -load_pins $loads -buffer_name clock_local_delay \
        -net_name clock_local_delay]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clock_delay -net_name clock_delay]
    }
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
}

# true for a group whose registers hang on a local buffer, or on the delay buffer that an earlier round put
# in front of them
proc on_local_buffer {key} {
  lassign $key kind name
  if {$kind ne "leaf"} {
    return 0
  }
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {$driver eq ""} {
    return 0
  }
  set inst [get_full_name [$driver instance]]
  return [expr {[string match *clk_local* $inst] || [string match *clock_local_delay* $inst]}]
}

proc group_x {key pins} {
  lassign $key kind name
  set pin [expr {$kind eq "gate" ? [get_pins $name/CLK] : [lindex $pins 0]}]
  return [lindex [pin_location $pin] 0]
}

# A region's top groups that are all early by more than a step get the common part of their delay at the
# head of the region's tree, ahead of its first tree buffers; what is left goes ahead of each group.
proc balance {clock lib_file corner step cell heads tap_x} {
  set insertion [view_insertion $lib_file $clock]
  set groups [sink_groups $clock]
  set times {}
  dict for {key pins} $groups {
    set time [mean_arrival $pins $corner]
    if {[lindex $key 0] eq "pin"} {
      set time [expr {$time + $insertion}]
    }
    dict set times $key $time
  }
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set earliest [tcl::mathfunc::min {*}[dict values $times]]
  set order [lsort -real -stride 2 -index 1 $times]
  puts [format "balance %s: earliest %s at %.1f, latest %s at %.1f" $clock [lindex $order 0] [lindex $order 1] \
    [lindex $order end-1] [lindex $order end]]
  set added 0
  if {[dict size $heads] > 0} {
    set partition_times {}
    dict for {key time} $times {
      if {[lindex $key 0] eq "pin"} {
        lappend partition_times $time
      }
    }
    set deficit [dict create]
    dict for {key time} $times {
      if {[lindex $key 0] ne "pin"} {
        set head_key [list [nearest [group_x $key [dict get $groups $key]] $tap_x] [lindex $key 0]]
        set early [expr {$latest - $time}]
        if {![dict exists $deficit $head_key] || $early < [dict get $deficit $head_key]} {
          dict set deficit $head_key $early
        }
      }
    }
    dict for {head_key early} $deficit {
      set count [expr {int(floor($early / $step))}]
      if {$count > 0 && [dict exists $heads $head_key]} {
        set head [dict get $heads $head_key]
        delay_pins [get_pins -of_objects [get_nets $head] -filter "direction == input"] $count BUFx12f_ASAP7_75t_R
        incr added $count
      }
    }
    if {$added > 0} {
      puts [format "balance %s: %d groups from %.1f to %.1f ps, partitions from %.1f, %d delay buffers at the heads" \
        $clock [dict size $groups] $earliest $latest [tcl::mathfunc::min {*}$partition_times] $added]
      return
    }
  }
  dict for {key time} $times {
    lassign $key kind name
    set loads [expr {$kind eq "gate" ? [get_pins $name/CLK] : [dict get $groups $key]}]
    set count [expr {int(round(($latest - $time) / $step))}]
    if {$count > 0} {
      delay_pins $loads $count $cell [expr {[on_local_buffer $key] ? "BUFx12f_ASAP7_75t_R" : ""}]
      incr added $count
    }
  }
  puts [format "balance %s: %d groups from %.1f to %.1f ps, partition insertion %.1f ps, %d delay buffers" \
    $clock [dict size $groups] $earliest $latest $insertion $added]
}

# Arrivals are measured on global routes, since the placement estimate prices the trunks by their
# thinnest layer and reads the distribution about 300 ps late.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
foreach round {1 2 3 4 5 6} {
  global_route -start_incremental
  balance clk $part_views/fcb_part_ss.lib ss 25.0 BUFx4f_ASAP7_75t_R $heads $pin_x
  if {$round <= 3} {
    balance ring_clk $part_views/fcb_part_ss.lib ss 25.0 BUFx4f_ASAP7_75t_R [dict create] {}
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
detailed_placement

# clock network kept
# Later repairs would buffer the clock nets for slew and undo the balance, so every net of the clock network
# (driven by a clock buffer, a delay buffer, a clock gate or a clock port) and every clock buffer is marked
# do-not-touch in the database, where the later stages read it.
set clock_cells {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set kept 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set clock_net 0
  if {[$net getName] in {clk ring_clk}} {
    set clock_net 1
  } elseif {$driver ne ""} {
    set master [[$driver getMaster] getName]
    set name [$driver getName]
    if {[string match ICG* $master]} {
      set clock_net 1
    } elseif {$master in $clock_cells && [regexp {^(clk|ring_clk)_|clkbuf_|clock_delay|clk_local|/clk_} $name]} {
      set clock_net 1
    }
  }
  if {$clock_net} {
    $net setDoNotTouch 1
    if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
      $driver setDoNotTouch 1
    }
    incr kept
  }
}
puts "clock network: $kept nets kept"

source flow/scan/restitch.tcl

# port budgets against the built tree
# Timing is repaired on global routes as well, since the port windows count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -digits 1 > $results/4_cts_hold_before.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -digits 1 \
  > $results/4_cts_setup_before.rpt

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def
report_clock_skew -digits 1 > $results/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $results/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/4_cts_hold.rpt
report_worst_slack -max -digits 1 > $results/4_cts_summary.rpt
report_tns -digits 1 >> $results/4_cts_summary.rpt
report_worst_slack -min -digits 1 >> $results/4_cts_summary.rpt
