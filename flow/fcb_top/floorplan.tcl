source flow/fcb_top/setup.tcl

read_verilog $netlist
link_design fcb_top
read_sdc $sdc_file

# outline
# The partitions stand in one row east of a 60 um block for the top's own logic, with channels of at most
# 12 um between them. A 24 um channel above carries the update and epoch spine, the broadcasts and the
# scan-out chain, and a 15 um channel below holds the alignment slices. Partition origins lie on a grid of
# 1.728 um in x and 8.64 um in y, where the rows and the M4 to M7 tracks of both levels meet, so that the
# partition's own tracks and rows continue those of the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster fcb_part]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set west_block 60.0
set north_channel 24.0
set south_channel 15.0
set pitch [expr {floor(($part_width + 12.0) / 1.728) * 1.728}]
set margin 2.16
set west [expr {ceil(($margin + $west_block) / 1.728) * 1.728}]
set south [expr {ceil(($margin + $south_channel) / 8.64) * 8.64}]
set die_width [expr {ceil(($west + 7 * $pitch + $part_width + $margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($south + $part_height + $north_channel + $margin) / 2.16) * 2.16}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, channels %.3f um" $die_width $die_height [expr {$pitch - $part_width}]]

set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$west + $index * $pitch}]
  place_macro -macro_name u_part$index -location [list $x $south] -orientation R0 -exact
  [$block findInst u_part$index] setPlacementStatus FIRM
}

# taps
# Row pieces in the channels between partitions are too short for taps and are dropped, so those channels
# carry wires alone.
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# pins
# Clock, reset, ring, epoch and scan ports stand on the west edge, updates at the middle of the north edge and
# each partition's samples under its own sample pins.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_* epoch
  scan_in* scan_out* scan_en test_mode scan_sel*}] -region left:*
set_io_pin_constraint -pin_names [port_names {scen_valid scen_data* scen_ready}] \
  -region top:[expr {$middle - 40}]-[expr {$middle + 40}]
for {set index 0} {$index < 8} {incr index} {
  set part [$block findInst u_part$index]
  foreach band {l1 l2} {
    set xs {}
    foreach iterm [$part getITerms] {
      if {[string match "${band}_*" [[$iterm getMTerm] getName]]} {
        lappend xs [[[$iterm getMTerm] getBBox] xMin]
      }
    }
    set origin [lindex [$part getLocation] 0]
    set low [expr {double($origin + [tcl::mathfunc::min {*}$xs]) / $dbu - 4}]
    set high [expr {double($origin + [tcl::mathfunc::max {*}$xs]) / $dbu + 4}]
    set names [list "smp_${band}_valid\[$index\]"]
    for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
      lappend names "smp_${band}_iq\[$bit\]"
    }
    set_io_pin_constraint -pin_names $names -region bottom:$low-$high
  }
}
place_pins -hor_layers M4 -ver_layers M5

source flow/fcb_top/pdn.tcl

source flow/scan/swap.tcl

# epoch port register at its pin
# The register would be drawn toward its fanout in the middle of the strip. Its 500 ps input budget and the
# tree's on-chip variation leave no room for that wire, so a region holds it within 30 um of the pin.
set epoch_y [expr {double([lindex [[$block findBTerm epoch] getFirstPinLocation] 2]) / $dbu}]
set region [odb::dbRegion_create $block epoch_port]
odb::dbBox_create $region [expr {int($margin * $dbu)}] [expr {int(max($margin, $epoch_y - 15.0) * $dbu)}] \
  [expr {int(($margin + 30.0) * $dbu)}] [expr {int(min($die_height - $margin, $epoch_y + 15.0) * $dbu)}]
set group [odb::dbGroup_create $region epoch_port]
$group addInst [$block findInst {u_bcast/epoch_port$_SDFF_PP0_}]

# scenario spine stages in the north channel
# Each spine stage is one clock gate and its 128 registers. Left free, the placer once drew a register of the
# east stage 490 um away toward its scan neighbours; the gated tree was built to that leaf, arrived about 90 ps
# after the other groups, and the balance moved the whole top's clock late. A region holds each stage, with
# its gate, between the port registers at the middle and the inner partition it feeds first.
set north_low [expr {$south + $part_height}]
set north_high [expr {$die_height - $margin}]
foreach {side low high} [list 0 [expr {$middle - 100.0}] [expr {$middle - 40.0}] \
  1 [expr {$middle + 50.0}] [expr {$middle + 110.0}]] {
  set region [odb::dbRegion_create $block scen_spine$side]
  odb::dbBox_create $region [expr {int($low * $dbu)}] [expr {int($north_low * $dbu)}] \
    [expr {int($high * $dbu)}] [expr {int($north_high * $dbu)}]
  set group [odb::dbGroup_create $region scen_spine$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_scen/g_spine??${side}??.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "scen_spine$side: $members cells in x [format %.1f $low] to [format %.1f $high] um"
  if {$members != 130} {
    error "scen_spine$side holds $members cells, not the gate, the valid and 128 data registers"
  }
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
