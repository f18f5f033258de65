set block_name $::env(BLOCK)
set mode $::env(MODE)
set corner $::env(CORNER)
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/$block_name"}]
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/flow/fcb_part/views"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/6_final.spef"}]
set table $::env(TABLE)

# views of one corner
# platform.tcl sets wire and cell choices that OpenROAD refuses before a design is linked, so the views are
# read here as the top's port measurement reads them.
source flow/read_lefs.tcl
set tag [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$block_name eq "fcb_top"} {
  read_liberty $part_views/fcb_part_$corner.lib
}

# The router's database has a newer schema than this OpenROAD reads, so the layout comes from its DEF.
read_def $results/6_final.def

# parasitics and constraints
# The flat names from the DEF hold "/", so the SPEF must declare another divider ("|" in the copy that make
# endpoint-slack writes), which is taken from its header. It is read before the constraints, so that the port budgets pick their reference register on the routed
# tree, and again after them, since a set_load read after parasitics is timed wrongly until then.
sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$block_name/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# one row for each setup and hold endpoint
set out [open $table.new w]
set rows 0
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$path pin]
    puts $out [join [list slack $side [$path check_role] [$pin is_top_level_port] \
      [format %.6f [expr {[$path slack] * 1e9}]] [get_full_name $pin] \
      [get_full_name [get_property $path startpoint]]] \t]
    incr rows
  }
}
close $out
if {$rows == 0} {
  puts "FAIL endpoint_slack $block_name $mode $corner: no constrained endpoint"
  exit 1
}
file rename -force $table.new $table
puts "endpoint_slack $block_name $mode $corner: $rows endpoints"
