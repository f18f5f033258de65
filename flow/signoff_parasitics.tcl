# one corner's views, a level's DEF and its parasitics as sign-off extracts them
# The caller sets block_name, results, from (the DEF's stage) and spef, and CORNERS names the corners. The
# wires are extracted unless the caller sets extract to 0 and the SPEF is there already.
set corners $::env(CORNERS)
set corner [lindex $corners 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source flow/read_lefs.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc scoped {corner} {
  return [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
}
foreach view_corner $corners {
  set tag [dict get {ss SS tt TT ff FF} $view_corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}[scoped $view_corner] $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty {*}[scoped $view_corner] $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}[scoped $view_corner] $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x256 fakeram_256x64} {
    read_liberty {*}[scoped $view_corner] $lib_dir/$macro.lib
  }
  if {$block_name eq "fcb_top"} {
    set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/flow/fcb_part/views"}]
    read_liberty {*}[scoped $view_corner] $part_views/fcb_part_$view_corner.lib
  }
}
read_def $results/$from.def

# The tree builder escapes the slashes of names under a kept module, and parasitics match one form only.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# wires
# The router's extraction reads some paths up to 17 ps apart from sign-off's, so the wires are extracted
# here by OpenROAD, with the platform's via resistances (setRC.tcl, in ohm; V9 takes V8's figure, for which
# it has none).
if {![info exists extract] || $extract} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # The flat names hold "/", so the SPEF is read with "|" as its divider and every name whole.
  write_spef $spef.raw
  exec sed {s/^\*DIVIDER \/$/*DIVIDER |/} $spef.raw > $spef.new
  file delete $spef.raw
  file rename -force $spef.new $spef
} elseif {![file exists $spef]} {
  error "no parasitics at $spef"
}
sta::set_path_divider |
foreach view_corner $corners {
  read_spef {*}[scoped $view_corner] $spef
}
sta::set_path_divider /
