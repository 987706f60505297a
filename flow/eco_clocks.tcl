# CLOCK REPAIR ON THE ROUTED DATABASE
# Sourced by flow/eco.tcl with the routed parasitics read. The edits go through the timer's
# network commands, so the repair after it sees them, and flow/eco.tcl reads the parasitics
# again before that.

proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set next ""
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
        }
      }
      set master [[$inst getMaster] getName]
      if {$next ne "" && (![[$inst getMaster] isSequential] || [string match *gcp* $master])} {
        lappend nets $next
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# CLOCK TAPS BESIDE THE PORTS
# A clock's logic tap stands beside its port without a trunk, so its registers are clocked
# about 1.5 ns ahead of the rest (clk_smp in run S3), and in shift mode the scan ports end on
# some of them. Delay cells ahead of the tap bring its registers to within half a cell's
# delay of the clock's mean arrival. One cell is measured first, then the rest are added
# from its delay. A tap already within 0.4 ns, a little over half of one cell's 0.72 ns at
# the slow corner (runs S8 and S9), is left alone: one more cell would put its registers
# further from the mean than they were (run S9's second ECO round found them 0.26 ns early
# after the first round's two cells). Only clk_smp's tap is balanced: clk_core's logic tap carries most of
# its registers, and its port registers were within 0.2 ns of the mean in run S3.
set delay_cell sg13g2_dlygate4sd3_1
set tap_gaps [dict create]
foreach name {clktap_clk_smp_logic} {
  set tap [$block findInst $name]
  if {$tap eq "NULL"} {
    utl::error FLW 989 "ECO: no clock tap $name"
  }
  regexp {^clktap_(clk_[a-z]+)_logic$} $name -> clock
  set output [$tap findITerm X]
  set input [$tap findITerm A]
  set own {}
  foreach iterm [clock_sinks [$output getNet]] {
    lappend own [iterm_pin $iterm]
  }
  set rest {}
  set own_names [lmap pin $own {get_full_name $pin}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $own_names} {
      lappend rest $pin
    }
  }
  set own_mean [mean_arrival $own]
  set rest_mean [mean_arrival $rest]
  if {$own_mean eq "" || $rest_mean eq ""} {
    utl::warn FLW 987 "ECO: $clock has no arrival at its logic tap's registers or the rest"
    continue
  }
  utl::report [format "ECO clock %s: %d registers on the logic tap at %.3f ns, %d others at %.3f ns" \
    $clock [llength $own] $own_mean [llength $rest] $rest_mean]
  if {$rest_mean - $own_mean > 0.4} {
    dict set tap_gaps $clock [list $tap $own $rest]
  }
}

proc insert_tap_delay {block tap cell index} {
  # a later ECO round numbers its cells after those of the rounds before it
  while {[$block findInst "clkdelay_[$tap getName]_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clkdelay_[$tap getName]_$index"]
  set net [odb::dbNet_create $block "[$inst getName]_out"]
  $net setSigType CLOCK
  set input [$tap findITerm A]
  set feed [$input getNet]
  $input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $net
  $input connect $net
  lassign [$tap getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {clock entry} $tap_gaps {
  lassign $entry tap own rest
  set before [expr {[mean_arrival $rest] - [mean_arrival $own]}]
  insert_tap_delay $block $tap $delay_cell 0
  estimate_parasitics -placement
  eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  set after [expr {[mean_arrival $rest] - [mean_arrival $own]}]
  set step [expr {$before - $after}]
  if {$step <= 0.05} {
    utl::error FLW 988 "ECO: a $delay_cell ahead of [$tap getName] moved its registers by $step ns"
  }
  set more [expr {int(round($after / $step))}]
  for {set index 1} {$index <= $more && $index < 8} {incr index} {
    insert_tap_delay $block $tap $delay_cell $index
  }
  utl::report [format "ECO clock %s: %d delay cells ahead of %s, one moves its registers by %.3f ns" \
    $clock [expr {$more + 1}] [$tap getName] $step]
}
