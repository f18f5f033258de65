set block_name fcb_top
source flow/read_lefs.tcl
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_top"}]
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/flow/fcb_part/views"}]
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_4_eco"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_5_port"}]
set corner $::env(CORNERS)
set tag [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# one corner, as sign-off times it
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
read_liberty $part_views/fcb_part_$corner.lib
read_def $results/$from.def

# The tree builder escapes the slashes of names under a kept module, and parasitics match one form only.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# wires
# The layout tool's extraction read the port paths up to 17 ps apart from sign-off's, so the wires are
# extracted here by OpenROAD, with the platform's via resistances (setRC.tcl, in ohm; V9 takes V8's figure,
# for which it has none).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The flat names hold "/", so the SPEF is read with "|" as its divider and every name whole.
write_spef $results/${to}_$corner.raw
set spef $results/${to}_$corner.spef
exec sed {s/^\*DIVIDER \/$/*DIVIDER |/} $results/${to}_$corner.raw > $spef
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/fcb_top/func.sdc
set_propagated_clock [all_clocks]

source flow/fcb_top/port_steps.tcl
write_table $results/${to}_$corner.txt [expr {$corner eq "ss" ? "max" : "min"}]
