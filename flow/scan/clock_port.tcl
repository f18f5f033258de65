# clock port that reaches a net, back through buffers, inverters and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
