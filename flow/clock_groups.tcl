# CLOCK GROUP LATENCIES
# Insertion delay below each tap of flow/clock_trunk.tcl (its sinks' clock arrival, min,
# mean and max, slow corner, on the current parasitics), so that the trees of the channels
# and of the logic field can be compared.
proc clock_group_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
        && ![[[$iterm getInst] getMaster] isBlock] && [$output getNet] ne $net} {
      lappend sinks {*}[clock_group_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc report_clock_groups {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clktap_* [$inst getName]]} continue
    set arrivals {}
    set macro_arrivals {}
    foreach iterm [clock_group_sinks [[$inst findITerm X] getNet]] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      } else {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      utl::info FLW 946 "[$inst getName]: no timed register below the tap"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%s: %d registers, clock %.3f / %.3f / %.3f ns (min / mean / max)" [$inst getName] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    if {[llength $macro_arrivals]} {
      append line [format ", %d macros %.3f to %.3f ns" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    utl::info FLW 947 $line
  }
}
report_clock_groups
