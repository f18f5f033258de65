set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set from $::env(HOLD_FROM)
set to $::env(HOLD_TO)

read_db $results/$from.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# worst hold at each corner and setup at SS of every endpoint short of the margin
set hold {}
set setup {}
foreach table $::env(HOLD_TABLES) {
  regexp {_(ss|tt|ff)\.txt$} $table -> corner
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.e+]+) ([01])$} $line -> name slack setup_slack port]} {
      error "hold fix: unreadable line in $table: $line"
    }
    if {$slack < $hold_signoff_margin && (![dict exists $hold $name $corner] || $slack < [dict get $hold $name $corner])} {
      dict set hold $name $corner $slack
      dict set hold $name port $port
    }
    if {$corner eq "ss" && (![dict exists $setup $name] || $setup_slack < [dict get $setup $name])} {
      dict set setup $name $setup_slack
    }
  }
  close $handle
}

# delay cells
# Delays in ps of each cell into about 1 fF at the corner, from the cells' Liberty tables. The cell taken is
# the smallest that lifts every corner to the margin and leaves setup at SS 10 ps.
set steps {
  HB1xp67_ASAP7_75t_R {ff 15 tt 20 ss 30}
  HB2xp67_ASAP7_75t_R {ff 22 tt 30 ss 44}
  HB3xp67_ASAP7_75t_R {ff 30 tt 40 ss 60}
  HB4xp67_ASAP7_75t_R {ff 38 tt 52 ss 78}
}
set setup_keep 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set added {}
set refused {}
dict for {name corners} $hold {
  if {[dict get $corners port]} {
    lappend refused $name
    continue
  }
  set room [expr {[dict exists $setup $name] ? [dict get $setup $name] - $setup_keep : 1e6}]
  set chosen ""
  dict for {cell delays} $steps {
    if {[dict get $delays ss] > $room} {
      break
    }
    set chosen $cell
    set enough 1
    dict for {corner slack} $corners {
      if {$corner ne "port" && $slack + [dict get $delays $corner] < $hold_signoff_margin + 1.0} {
        set enough 0
      }
    }
    if {$enough} {
      break
    }
  }
  if {$chosen eq ""} {
    lappend refused $name
    continue
  }
  set split [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  lappend added [insert_buffer -buffer_cell $chosen -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_signoff -net_name hold_signoff]
}

if {[llength $refused]} {
  puts "hold fix: no delay cell fits [llength $refused] endpoints: $refused"
}
if {![llength $added]} {
  global_route -end_incremental
  puts "hold fix: 0 delay cells added"
  write_db $results/$to.odb
  write_def $results/$to.def
  exit
}

# legalise and route what changed
source flow/route_edits.tcl
set routed [route_edits $before {} $results/${to}_drc.rpt]
check_antennas -report_file $results/${to}_antenna.rpt
puts "hold fix: [llength $added] delay cells added, $routed nets routed again"

write_db $results/$to.odb
write_def $results/$to.def
