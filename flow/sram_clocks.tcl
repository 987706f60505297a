# SRAM CLOCKS
# An SRAM's clock pin must not arrive after its read-data registers, or the next word can
# overrun the one they take. The tree builder clocks the macros at leaf level like the
# registers, so a macro whose clock arrives late is moved up the tree, one buffer at a time,
# onto a net that has room for another load within the fanout limit of 8.
set block [ord::get_db_block]
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
}

# the wrapper's read-data registers, by name as in scripts/clock_report.tcl
proc read_registers {macro clock_pin_of} {
  set prefix "[file dirname [$macro getName]]/rdata_q"
  set found {}
  dict for {inst pin} $clock_pin_of {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $pin
    }
  }
  return $found
}

proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![dict exists $clock_pin_of $macro]} continue
  set registers [read_registers $macro $clock_pin_of]
  if {![llength $registers]} {
    utl::error FLW 983 "[$macro getName] has no read-data register"
  }
  set clock_iterm [$macro findITerm A_CLK]
  for {set step 0} {$step < 3} {incr step} {
    set late [expr {[get_property [dict get $clock_pin_of $macro] arrival_max_rise] - [earliest_arrival $registers]}]
    if {$late <= -0.02} break
    set driver [[[$clock_iterm getNet] getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set upper [$input getNet]
    set loads [llength [lsearch -all -not [lmap iterm [$upper getITerms] { $iterm isOutputSignal }] 1]]
    if {$loads >= 8} break
    $clock_iterm disconnect
    $clock_iterm connect $upper
    estimate_parasitics -placement
    incr moved
  }
  utl::info FLW 981 [format "%s: clock %+.3f ns against its earliest read register" [$macro getName] \
    [expr {[get_property [dict get $clock_pin_of $macro] arrival_max_rise] - [earliest_arrival $registers]}]]
}
utl::info FLW 982 "$moved SRAM clock pins moved up the tree"
