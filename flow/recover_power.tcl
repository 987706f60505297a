# POWER RECOVERY
# After the last repair, repair buffers that no path needs are removed, and gates and buffers
# with setup slack to spare go down one drive strength. A change stays only where it leaves
# keep_slack of setup slack (the ECO stage's margin of 0.05 ns and as much again for detailed
# routing) and every load's slew under keep_slew, below the 1.25 ns at which repair_design
# with SLEW_MARGIN starts, so that the ECO's repairs do not undo it. repair_timing's own
# -recover_power accepts a worst slack down to half of what it was and ignores -setup_margin,
# so it is not used. Flops, clock gates, delay cells and the clock tree keep their cells,
# since their clock pins and buffers set the tree's balance.
set candidate_slack 0.3
set keep_slack 0.1
set keep_slew 1.0

proc finite_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# the next smaller cell of the same function, by the kit's names (sg13g2_nand2_2 -> _1)
proc smaller_cell {name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
    return ""
  }
  if {[regexp {^sg13g2_(s?df|dl|lgcp|slgcp|sighold|tie|fill|decap|antenna|ebufn|einvn)} $family]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set other [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $other -> size] || $size >= $drive} continue
    if {[get_property $cell dont_use]} continue
    if {$best eq "" || $size > [lindex $best 1]} {
      set best [list $other $size]
    }
  }
  return [lindex $best 0]
}

# A clock buffer's output has data slack once the tree is propagated, so the clock network is
# told apart by the clocks that reach a pin as a clock.
proc clock_network {pins} {
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

proc worst_load_slew {pin} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc timing_summary {} {
  return [format "setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

utl::report "RECOVER before: [timing_summary]"
set hold_before [sta::format_time [sta::worst_slack_cmd min] 3]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# BUFFERS NO PATH NEEDS
# A repair buffer goes where its driver can take its loads within the kit's fanout limit of
# 8, and the buffer's output and its driver have candidate_slack of setup slack and the
# buffer's output 0.5 ns of hold slack beyond the flow's hold margin. The flow's own trees
# (fanout_*), the port buffers and the clock tree stay. A removal that leaves the driver short
# of keep_slack, a load over keep_slew or a load's hold slack under the margin is undone: the
# buffer comes back with its cell, place and loads.
proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# A removal's driver and loads must not be removed buffers themselves, and each driver's
# fanout counts the loads that earlier removals gave it.
set removals {}
set removed [dict create]
set gained [dict create]
foreach cell [get_cells *] {
  set name [get_name $cell]
  set master [get_property $cell ref_name]
  if {![string match sg13g2_buf_* $master] || [regexp {^(clk|cts|fanout_|port_buffer|input|output)} $name]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} continue
  set output [get_pins -of_objects $cell -filter "direction==output"]
  if {[clock_network $output]} continue
  set output_net [get_nets -quiet -of_objects $output]
  set input_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  if {![llength $output_net] || ![llength $input_net]} continue
  if {[llength [get_ports -quiet -of_objects $input_net]] || [llength [get_ports -quiet -of_objects $output_net]]} continue
  set driver [get_pins -quiet -of_objects $input_net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set loads [net_loads $output_net]
  set driver_name [get_full_name $driver]
  if {[dict exists $removed [get_name [get_cells -of_objects $driver]]]} continue
  if {[lsearch -exact [lmap load $loads { dict exists $removed [get_name [get_cells -of_objects $load]] }] 1] >= 0} continue
  set fanout [expr {[llength [net_loads $input_net]] - 1 + [llength $loads]}]
  if {[dict exists $gained $driver_name]} {
    incr fanout [dict get $gained $driver_name]
  }
  if {$fanout > 8} continue
  set slack [finite_slack $output]
  set driver_slack [finite_slack $driver]
  if {$slack eq "" || $driver_slack eq "" || min($slack, $driver_slack) < $candidate_slack} continue
  set hold [get_property $output slack_min]
  if {![string is double -strict $hold] || $hold < $hold_margin + 0.5} continue
  lassign [$inst getLocation] x y
  lappend removals [list $name $master $driver_name [lmap load $loads { get_full_name $load }] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict set removed $name 1
  dict incr gained $driver_name [expr {[llength $loads] - 1}]
}

if {[llength $removals]} {
  global_route -start_incremental
  remove_buffers {*}[lmap removal $removals { get_cells [lindex $removal 0] }]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

set undo {}
foreach removal $removals {
  lassign $removal name master driver loads
  set driver [get_pins $driver]
  set slack [finite_slack $driver]
  set bad [expr {$slack eq "" || $slack < $keep_slack || [worst_load_slew $driver] > $keep_slew}]
  foreach load $loads {
    set hold [get_property [get_pins $load] slack_min]
    if {[string is double -strict $hold] && $hold < $hold_margin} {
      set bad 1
    }
  }
  if {$bad} { lappend undo $removal }
}
if {[llength $undo]} {
  global_route -start_incremental
  foreach removal $undo {
    lassign $removal name master driver loads x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name $name
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
utl::report "RECOVER buffers: [llength $removals] removed, [llength $undo] put back; [timing_summary]"

# DOWNSIZING
set changes {}
set seen [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $seen $master]} {
    dict set seen $master [smaller_cell $master]
  }
  set smaller [dict get $seen $master]
  if {$smaller eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {[clock_network $outputs]} continue
  set slacks [lmap pin $outputs { finite_slack $pin }]
  if {!([llength $slacks] && [lsearch $slacks ""] < 0)} continue
  if {[tcl::mathfunc::min {*}$slacks] < $candidate_slack} continue
  lappend changes [list $cell $master $smaller]
}

global_route -start_incremental
foreach change $changes {
  lassign $change cell master smaller
  replace_cell $cell $smaller
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Changes that cost too much go back, a round at a time, since a change undone can still
# leave a neighbour's path short.
for {set round 1} {$round <= 4} {incr round} {
  set undo {}
  set kept {}
  foreach change $changes {
    lassign $change cell master smaller
    set bad 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [finite_slack $pin]
      if {$slack eq "" || $slack < $keep_slack || [worst_load_slew $pin] > $keep_slew} {
        set bad 1
      }
    }
    if {$bad} { lappend undo $change } else { lappend kept $change }
  }
  utl::report "RECOVER round $round: [llength $changes] cells downsized, [llength $undo] put back"
  if {![llength $undo]} break
  global_route -start_incremental
  foreach change $undo {
    lassign $change cell master
    replace_cell $cell $master
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set changes $kept
}

# A downsized gate has less input capacitance, so its driver gets faster. Where that takes a
# hold path more than 5 ps below the flow's hold margin, hold is repaired as after the second
# repair round: repair_timing between routing sessions.
set hold_after [sta::format_time [sta::worst_slack_cmd min] 3]
if {$hold_after < $hold_before - 0.005 && $hold_after < $hold_margin} {
  utl::report "RECOVER hold WNS $hold_after ns after $hold_before ns: hold repair"
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

set count [dict create]
foreach change $changes {
  dict incr count "[lindex $change 1] -> [lindex $change 2]"
}
dict for {swap number} $count {
  utl::report "RECOVER $swap: $number"
}
utl::report "RECOVER after: [llength $changes] cells downsized, [timing_summary]"
