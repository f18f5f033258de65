source flow/fcb_part/setup.tcl

read_verilog $netlist
link_design fcb_part
read_sdc $sdc_file

# outline
# The core holds the cells, with every flop already counted as its scan twin, and the seven macros at 53%
# utilization. It is square unless the south edge needs more width for its five macros and three pin channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set wide_ram [[ord::get_db] findMaster fakeram7_64x256]
set deep_ram [[ord::get_db] findMaster fakeram_256x64]
set deep_width [expr {double([$deep_ram getWidth]) / $dbu}]
set halo 2.0
set channel_rows 14.0
set south_width [expr {5 * $deep_width + 2 * $halo + 3 * ($channel_rows + 2 * $halo)}]

set width [expr {max(sqrt($core_area), $south_width)}]
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($core_area / $width / 2.16) * 2.16}]
puts [format "outline for 53%%: core %.3f x %.3f um" $width $height]

# The partition keeps the outline of its first release, since the top, its pins and its pin order are built
# around it. Later netlists are judged by their utilization within it.
set width 163.728
set height 164.16
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2" $width $height $cell_area $macro_area]

set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# L1 takes the west half and L2 the east half, mirrored. Fakeram pins lie on the west edge in R0, so the
# west macros are placed MY to face the logic. Along the south edge the five 256x64 macros leave three pin
# channels: delay line L1 and coefficients face the first, navigation and combiner tables the second, and
# delay line L2 the third alone.
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro under $name"
}

set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set wide_width [expr {double([$wide_ram getWidth]) / $dbu}]
set wide_height [expr {double([$wide_ram getHeight]) / $dbu}]
set channel [expr {($right - $left - 5 * $deep_width - 2 * $halo) / 3}]

set coef_x [expr {$left + $deep_width + $channel}]
set nav_x [expr {$coef_x + $deep_width + 2 * $halo}]
set bias_x [expr {$nav_x + $deep_width + $channel}]
place_macro -macro_name [[find_macro u_state_l1] getName] -location [list $left [expr {$top - $wide_height}]] -orientation MY
place_macro -macro_name [[find_macro u_state_l2] getName] -location [list [expr {$right - $wide_width}] [expr {$top - $wide_height}]] -orientation R0
place_macro -macro_name [[find_macro u_dline_l1] getName] -location [list $left $bottom] -orientation MY
place_macro -macro_name [[find_macro u_coef] getName] -location [list $coef_x $bottom] -orientation R0
place_macro -macro_name [[find_macro u_nav] getName] -location [list $nav_x $bottom] -orientation MY
place_macro -macro_name [[find_macro u_bias] getName] -location [list $bias_x $bottom] -orientation R0
place_macro -macro_name [[find_macro u_dline_l2] getName] -location [list [expr {$right - $deep_width}] $bottom] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# room for hold buffers
# Every macro input needs about 50 ps of hold, some five buffers. A strip beside each pin edge is held at half
# density: 265 inputs of a 64x256 macro take about 116 um2 of BUFx2, so 5 um along its 46.8 um edge, and 74
# inputs of a 256x64 macro 2 um. The strip starts 1 um past the halo to leave the row end caps outside it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set strip [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? 5.0 : 2.0}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + int(($halo + 1.0) * $dbu)}]
    set x2 [expr {$x1 + int($strip * $dbu)}]
  } else {
    set x2 [expr {[$box xMin] - int(($halo + 1.0) * $dbu)}]
    set x1 [expr {$x2 - int($strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity 50
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Every signal pin stands where release 1.0 placed it, since the top is built around them. Clocks enter at
# the middle of the north edge, the rest of the north side lies between the state macros, samples leave over
# the L1 and L2 pin channels of the south edge, and the ring runs west to east.
source flow/fcb_part/pins.tcl

source flow/fcb_part/pdn.tcl

source flow/scan/swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
