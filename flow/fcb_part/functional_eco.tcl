# partition: new cells stay beside the pins they connect to
proc eco_keep_away {x y} {
  return [list $x $y]
}

proc eco_blockages_on {} {
}

proc eco_blockages_off {} {
}
