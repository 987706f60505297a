# CLOCK BUFFER SIZES
# The tree builder gives every leaf sg13g2_buf_4 and every other tree buffer sg13g2_buf_8
# (flow/clock_trunk.tcl), sized for a cluster of eight flops and branches of 200 um. Some
# leaves take sinks spread wider than that, such as clock gates standing apart, and there a
# buffer goes up a size, up to sg13g2_buf_16, while a pin that it drives sees more than 0.15 ns
# at the slow corner on placement estimates. Sign-off holds clock pins to 0.15 ns at the typical
# corner, where the kit's buffers switch in about two thirds of their slow time.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_limit 0.15

proc load_slew {pin} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set resized 0
for {set round 1} {$round <= 2} {incr round} {
  set changes {}
  foreach cell [get_cells -quiet clkbuf_*] {
    set master [get_property [get_property $cell liberty_cell] name]
    set index [lsearch $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[load_slew $output] > $slew_limit} {
      lappend changes [list $cell [lindex $sizes [expr {$index + 1}]]]
    }
  }
  if {![llength $changes]} break
  foreach change $changes {
    replace_cell {*}$change
  }
  estimate_parasitics -placement
  incr resized [llength $changes]
  utl::info FLW 963 "clock buffer sizes, round $round: [llength $changes] buffers up a size"
}
utl::info FLW 964 "$resized clock buffers up a size for load slew over $slew_limit ns"
