set block_name fcb_part
source flow/read_lefs.tcl
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/fcb_part"}]
set stage $::env(STAGE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# corners
# Sign-off times one corner a session. Both corners in one session gave the same SRAM clock arrivals as a
# session each, to 0.1 ps, since no generated clock lies on these paths.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_def $results/$stage.def

# The tree builder escapes the slashes of names under a kept module, and parasitics match one form only.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# wires, with the platform's via resistances in ohm (setRC.tcl), as sign-off extracts them
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The names hold "/", so the SPEF is read with "|" as its divider and every name whole.
set spef $results/${stage}_sram_clock.spef
write_spef $spef.raw
exec sed {s/^\*DIVIDER \/$/*DIVIDER |/} $spef.raw > $spef
file delete $spef.raw
sta::set_path_divider |
read_spef -corner ss $spef
read_spef -corner ff $spef
sta::set_path_divider /
file delete $spef

set ::clock_tree_built 1
read_sdc constraints/fcb_part/func.sdc
set_propagated_clock [all_clocks]

# mean of early and late clock arrival at each SRAM clock pin at SS and FF, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin in $corner"
  }
  return [expr {($early + $late) / 2}]
}

set lines {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst getName]/clk
    lappend lines [format "%s %.2f %.2f" [$inst getName] [arrival $pin ss] [arrival $pin ff]]
  }
}
if {[llength $lines] != 7} {
  error "[llength $lines] SRAMs in $stage"
}
set channel [open $results/${stage}_sram_clock.txt w]
puts $channel [join [lsort $lines] \n]
close $channel
