set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_db $results/1_floorplan.odb
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement for the chains
# The chains are stitched by location, so a rough placement comes first and the stitched netlist is placed again.
global_placement -skip_io -density 0.62
source flow/scan/stitch.tcl
write_db $results/2_1_stitched.odb
write_def $results/2_1_stitched.def

# port buffers
buffer_ports

# An input that only a synchronizer's first flop reads gets no buffer from buffer_ports, and every port must
# meet a buffer before its logic. Setup repair may take a port buffer out again, so the ports are looked at
# once more after it.
proc buffer_bare_ports {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set bare 1
    foreach iterm [$net getITerms] {
      if {![string match *DF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
        set bare 0
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name port_buffer \
        -net_name port_buffer
      incr added
    }
  }
  puts "port buffers added: $added"
}
buffer_bare_ports

# global placement
global_placement -timing_driven -density 0.62
estimate_parasitics -placement
repair_design

# long hops
# Slew repair leaves the spine and drop wires of the top on small buffers, and setup repair gives them
# repeaters of the right size.
repair_timing -setup
buffer_bare_ports
write_db $results/2_2_global.odb
write_def $results/2_2_global.def

# detailed placement
detailed_placement
check_placement -verbose
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# timing at placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $results/3_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/3_place_hold.rpt
report_wns -digits 1 > $results/3_place_summary.rpt
report_tns -digits 1 >> $results/3_place_summary.rpt
report_worst_slack -min -digits 1 >> $results/3_place_summary.rpt
report_design_area >> $results/3_place_summary.rpt
