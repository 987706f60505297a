# READ-DATA REGISTERS AT THEIR PINS
# A read-data register has about 1 ns for the wire from its macro's output pin, and global
# placement, pulled by the loads, left some of them hundreds of microns along the channel
# (run F3, -0.84 ns at global route). Each goes below its pin, even bits one row off the pin
# edge and odd bits the row after, and detailed placement legalizes them.
set block [ord::get_db_block]
set row_height 3.78
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_sram)/rdata_q\\?\[(\d+)\\?\]} [$inst getName] -> wrapper bit]} {
    dict set registers $wrapper $bit $inst
  }
}

# Each register loads under read_done, which synthesis builds as a multiplexer of three NAND
# gates ahead of D. Global placement put those gates between the macro and the register's
# loads: in run S6, 441 of the 1,024 registers had the gate driving D over 50 um away, up to
# 931 um, and the read from metric bank 0 missed setup by 0.15 ns, a sg13g2_nand2_2 driving
# 0.24 pF into D. The gates that drive D, and those that drive only that gate, move with the
# register; the enable's own net is shared by the 64 bits and stays.
proc enable_gates {register} {
  set net [[$register findITerm D] getNet]
  set gates {}
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  lappend gates $driver
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input [$iterm getNet]
    if {[llength [$input getITerms]] != 2} continue
    set gate [net_driver $input]
    if {$gate ne ""} {
      lappend gates $gate
    }
  }
  return $gates
}

# the combinational cell that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return ""
    }
    return [$iterm getInst]
  }
  return ""
}

set snapped 0
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [file dirname [$macro getName]]
  if {![dict exists $registers $wrapper]} {
    utl::error FLW 991 "[$macro getName] has no read-data registers"
  }
  set box [$macro getBBox]
  foreach {bit inst} [dict get $registers $wrapper] {
    set pin [$macro findITerm "A_DOUT\[$bit\]"]
    if {$pin eq "NULL"} {
      utl::error FLW 992 "[$macro getName] has no pin A_DOUT\[$bit\]"
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set rows [expr {2 + $bit % 2}]
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$rows * $row_height}]]}]
    } else {
      set y [expr {[$box yMax] + [ord::microns_to_dbu [expr {($rows - 1) * $row_height}]]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr snapped
    # the register's load enable: the gates between the pin and D go with it
    foreach gate [enable_gates $inst] {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 993 "$snapped read-data registers placed at their macros' pins, $moved enable gates with them"
