set corner $::env(CORNER)
set mode $::env(MODE)
set tag [string toupper $corner]
set signoff [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "build/signoff"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/flat/flat_${mode}_$corner.rpt"}]
set slacks [expr {[info exists ::env(SLACKS)] ? $::env(SLACKS) : "[file rootname $report].tsv"}]
file mkdir [file dirname $report] [file dirname $slacks]
file delete $report $slacks

proc fail {message} {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

# The top's port delays count from its own mean clock arrival. A flat session would take that mean over
# the partitions' registers too and move the reference, so the constraints are read as the top's sign-off
# resolved them for this mode and corner.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$signoff/fcb_top/timing/$mode/$tag/effective.sdc"}]
set part_sdc constraints/fcb_part/clocks.sdc

# sign-off's netlists and parasitics
set part_netlist $signoff/fcb_part/layout/final.v
set top_netlist $signoff/fcb_top/layout/final.v
set part_spef $signoff/fcb_part/parasitics/$tag.spef
set top_spef $signoff/fcb_top/parasitics/$tag.spef
foreach file [list $part_netlist $top_netlist $part_spef $top_spef $sdc $part_sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# cells of one corner
# The sequential libraries are sign-off's own copies, which drop the 'when' of the clock gate's
# clock-to-output arc. With the kit's files the partition's scan shift leaves 20,980 of its 26,833 endpoints
# without a clock, since that arc is then disabled wherever both enables of a gate are held low.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  lappend libraries $signoff/fcb_part/liberty$lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
foreach library $libraries {
  if {![file isfile $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

# both levels, hierarchy kept
read_verilog $part_netlist
read_verilog $top_netlist
link_design fcb_top

set netlist [open $top_netlist]
set partitions [lsort -dictionary [lmap {line name} [regexp -all -inline -line {^\s*fcb_part\s+\\?(\S+)} [read $netlist]] {
  set name
}]]
close $netlist
if {![llength $partitions]} {
  fail "no instance of fcb_part in $top_netlist"
}
puts "partition instances: $partitions"

# parasitics of both levels
# The files divide levels by '|' and keep '/' inside the flattened instance names. Sign-off switches the
# timer's divider to '|' around its reads because it names objects from the database. Here the names come
# from the netlists, where such a '/' is escaped, so the divider stays '/' and the reader maps the file's own.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# parasitics coverage
source flow/annotation.tcl
if {[catch {unannotated_drivers [file rootname $report].parasitics} found]} {
  fail $found
}
lassign $found unannotated partial dangling loaded
set out [open [file rootname $report].excused w]
puts $out [join $dangling \n]
close $out
puts "parasitics: $unannotated unannotated and $partial partially annotated drivers, [llength $dangling] without load"
foreach name [lrange $loaded 0 19] {
  puts "unannotated driver with load: $name"
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with load have no parasitics"
}

# constraints
# Sign-off writes its resolved constraints in ns and fF, where the cells count in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SRAM derates of the partition
# The top holds no SRAM, so the lines of the partition's clocks file reach the partitions' macros alone.
set file [open $part_sdc]
set derates {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s.*fakeram} $line]} {
    lappend derates $line
  }
}
close $file
foreach side {early late} {
  if {![llength [lsearch -all -regexp $derates "-$side\\s"]]} {
    fail "no $side SRAM derate in $part_sdc"
  }
}
foreach line $derates {
  puts "partition derate: $line"
  eval $line
}

set_cmd_units -time ps

# slack, setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set header [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
set out [open $report w]
puts $out $header
close $out
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $report

# endpoint slacks
# Rows as sign-off writes them for one level, slack in ns: slack, side, check, top port, slack, end, start.
# Names are written without the netlist's escapes, as sign-off names them from its database.
set out [open $slacks.new w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [$end pin]
    puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [string map {\\ {}} [get_full_name $pin]] \
      [string map {\\ {}} [get_full_name [get_property $end startpoint]]]] \t]
  }
}
close $out
file rename -force $slacks.new $slacks

puts $header
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}
puts "PASS flat timing $mode $corner"
