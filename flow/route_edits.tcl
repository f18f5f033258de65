# legalise and route what an edit changed
# The nets of every cell that is new, listed as changed or moved by the legaliser lose their wires, so that
# the incremental routing opened before the edit takes them again. Returns the count of nets routed again.
proc route_edits {before changed drc_report} {
  set block [ord::get_db_block]
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation] || [lsearch -exact $changed $name] >= 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  check_placement -verbose
  return [llength $nets]
}
