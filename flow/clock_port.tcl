# Clock port that reaches a pin through gates, buffers and inverters.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[[$iterm getInst] getName] has an unconnected clock pin"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 921 "Clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      utl::error FLW 922 "Clock of [$inst getName] passes a [[$inst getMaster] getName]"
    }
  }
}
