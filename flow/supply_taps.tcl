# SUPPLY TAPS
# The block's only supply pins: ten TopMetal2 taps where the chip grid drops in, at odd tenths
# of the die width. Each spans the TopMetal1 pair below it and is joined by TopVia2 to the
# strap of its own net only.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_width [ord::dbu_to_microns [$die dx]]
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal2]

# as in the grid (flow/pdn.tcl): TopMetal1 pairs of straps, VDD west and VSS east, centres 30 um apart
set pair 30.0
set depth 10.0

# centre of the TopMetal1 strap of a net nearest to a position, and its width
proc nearest_strap {net position} {
  set best ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      set centre [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      if {$best eq "" || abs($centre - $position) < abs([lindex $best 0] - $position)} {
        set best [list $centre [ord::dbu_to_microns [$sbox getDX]]]
      }
    }
  }
  return $best
}

# pdngen makes pins of the strap ends that reach the die edge; only the taps are pins
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} continue
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
}

set taps {
  north 0.1 VDD  north 0.3 VSS  north 0.5 VDD  north 0.7 VSS  north 0.9 VDD
  south 0.1 VSS  south 0.3 VDD  south 0.5 VSS  south 0.7 VDD  south 0.9 VSS
}

foreach {edge fraction net_name} $taps {
  set net [$block findNet $net_name]
  set centre [expr {$die_left + $fraction * $die_width}]
  lassign [nearest_strap [$block findNet VDD] [expr {$centre - $pair / 2.0}]] power_x strap
  lassign [nearest_strap [$block findNet VSS] [expr {$centre + $pair / 2.0}]] ground_x
  if {abs($power_x + $ground_x - 2 * $centre) > 1.0 || abs($ground_x - $power_x - $pair) > 0.1} {
    utl::error FLW 922 "no TopMetal1 pair under the tap at $fraction of the width"
  }
  if {$edge eq "north"} {
    set bottom [expr {$die_top - $depth}]
  } else {
    set bottom $die_bottom
  }
  # one micron past the straps on either side
  set rect [list [ord::microns_to_dbu [expr {$power_x - $strap / 2.0 - 1.0}]] [ord::microns_to_dbu $bottom] \
              [ord::microns_to_dbu [expr {$ground_x + $strap / 2.0 + 1.0}]] [ord::microns_to_dbu [expr {$bottom + $depth}]]]

  # a TopVia2 array that the grid already uses on this net, and its origin within its box
  set via ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      if {[[[$sbox getBlockVia] getTopLayer] getName] ne "TopMetal2"} continue
      set via [$sbox getBlockVia]
      lassign [$sbox getViaXY] via_x via_y
      set offset_x [expr {$via_x - ([$sbox xMin] + [$sbox xMax]) / 2}]
      set offset_y [expr {$via_y - ([$sbox yMin] + [$sbox yMax]) / 2}]
      set wire $swire
      break
    }
    if {$via ne ""} break
  }
  if {$via eq ""} {
    utl::error FLW 921 "no TopVia2 on $net_name to copy for its taps"
  }

  set strap_centre [expr {$net_name eq "VDD" ? $power_x : $ground_x}]
  odb::dbSBox_create $wire $top_metal {*}$rect STRIPE
  odb::dbSBox_create $wire $via [expr {[ord::microns_to_dbu $strap_centre] + $offset_x}] \
    [expr {([lindex $rect 1] + [lindex $rect 3]) / 2 + $offset_y}] STRIPE

  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $top_metal {*}$rect
  $pin setPlacementStatus FIRM
}
