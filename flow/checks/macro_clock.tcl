source flow/fcb_part/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/fcb_part/func.sdc
set_propagated_clock [all_clocks]
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at $pin in $corner"
}

# buffers between a pin and the cell that drives it
proc buffers_before {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    incr count
    set net [[$inst findITerm A] getNet]
  }
  return $count
}

# release 1.1 arrivals, read on the same extraction as this report
set targets [dict create]
set channel [open [expr {[info exists ::env(TARGETS)] ? $::env(TARGETS) : "tests/cases/sram_clock_1.1.txt"}]]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> macro ss ff]} {
    error "unreadable target line: $line"
  }
  dict set targets $macro [list $ss $ff]
}
close $channel

# clock arrival against target, gate enable setup and hold buffers of each SRAM
set limit 10.0
set lines [list "macro clock_ss_ps clock_ff_ps target_ss_ps target_ff_ps gate_enable_setup_ps input_buffers"]
set misses {}
set count 0
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set setup "-"
  set driver [[$inst findITerm clk] getNet]
  while {$driver ne "NULL" && [set output [$driver getFirstOutput]] ne "NULL"} {
    set cell [[[$output getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set path [find_timing_paths -path_delay max -to [get_pins [[$output getInst] getName]/ENA]]
      set setup [format "%.1f" [get_property $path slack]]
      break
    }
    if {![string match BUF* $cell]} {
      break
    }
    set driver [[[$output getInst] findITerm A] getNet]
  }
  set buffers 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      incr buffers [buffers_before $iterm]
    }
  }
  set got [list [arrival $name/clk ss] [arrival $name/clk ff]]
  if {![dict exists $targets $name]} {
    error "no target for $name"
  }
  set target [dict get $targets $name]
  lappend lines [format "%s %.1f %.1f %.1f %.1f %s %d" $name {*}$got {*}$target $setup $buffers]
  foreach corner {SS FF} value $got reference $target {
    if {abs($value - $reference) > $limit} {
      lappend misses [format "%s %s %+.1f ps" $name $corner [expr {$value - $reference}]]
    }
  }
  incr count
}
if {$count != [dict size $targets]} {
  lappend misses "$count SRAMs against [dict size $targets] targets"
}
if {[llength $misses]} {
  lappend lines "SRAM CLOCK FAIL: [join $misses {, }]"
} else {
  lappend lines "SRAM CLOCK PASS: $count macros within [format %.0f $limit] ps of their 1.1 arrival at SS and FF"
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$results/${stage}_macro_clock.rpt"}]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
