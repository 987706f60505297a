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

# CLOCK PINS BELOW NO TAP
# A sink that the tree builder moves off a tap (by cloning the tap buffer) gets no tree, so
# every register and macro clock pin of a clock with taps must trace back to one of them.
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match clktap_*_out [$net getName]]} { return tap }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc report_untapped_sinks {} {
  set block [ord::get_db_block]
  set tapped_clocks {}
  foreach inst [$block getInsts] {
    if {[regexp {^clktap_(clk_[a-z]+)_} [$inst getName] -> clock]} { dict set tapped_clocks $clock 1 }
  }
  set untapped [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_sdf|sg13g2_df|sg13g2_dll|RM_IHPSG13)} $master]} continue
    set clock_pin [$inst findITerm [expr {[string match RM_* $master] ? "A_CLK" : "CLK"}]]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm GATE] }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set root [clock_root_of [$clock_pin getNet]]
    if {$root ne "tap" && [dict exists $tapped_clocks $root]} { dict incr untapped $root }
  }
  dict for {clock count} $untapped {
    utl::warn FLW 949 "$clock: $count clock pins below no tap"
  }
  if {![dict size $untapped]} {
    utl::info FLW 949 "every clock pin of a clock with taps is below a tap"
  }
}
report_untapped_sinks
