# technology, cell and macro views for a session that reads a level's DEF; the top also reads the partition
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
if {$block_name eq "fcb_top"} {
  read_lef [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/flow/fcb_part/views"}]/fcb_part.lef
}
