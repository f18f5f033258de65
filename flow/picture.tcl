set block_name $::env(BLOCK)
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/$block_name"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set image $::env(IMAGE)
source flow/read_lefs.tcl
read_def $results/$stage.def

# cells, macros and signal pins only
# The supply straps and the M6 supply pins would hide the placement, so this session's copy drops them. Small
# cells are drawn only at a fine scale, about 0.07 um a pixel, so the image is taken large and reduced afterwards.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set die [[ord::get_db_block] getDieArea]
save_image -width [expr {int([$die dx] / 70)}] $image
