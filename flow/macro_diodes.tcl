# ANTENNA DIODES AT THE MACROS
# The kit's antenna rule takes, for each gate, the metal joined to it at each layer, summed up
# the layers, over its gate area (technology LEF: 200 without a diode), and counts a driver or
# a diode only from the layer on which the metal joins it. check_antennas counts a net's driver
# and diodes on every layer and sees neither the metal nor the gates inside a macro, while the
# SRAM's input pins carry their own Metal1 and Metal2 (A_ADDR[6]: 10.95 um2 over a gate of
# 0.20 um2, about a quarter of the limit; up to 41% on other inputs). So each macro input, and
# each cell input that a macro output drives, gets its own diode beside it, whatever
# check_antennas finds, since a new route moves such faults from net to net.
#
# macro_diodes adds a sg13g2_antennanp to each such pin whose net holds neither the diode
# added for it (property macro_diode_pin) nor another within MACRO_DIODE_REACH um of it. The
# diode goes at the pin, in the region of the pin's cell or, for a macro pin, of its pin
# channel, and the caller legalises it; the proc returns how many it added. It is run at the start of global
# route, again after its second repair, and in each ECO round after its repair.

set ::MACRO_DIODE_MASTER sg13g2_antennanp
set ::MACRO_DIODE_REACH 10.0

proc macro_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The region nearest to a point, if one lies within reach: {group x y} with the point moved
# into its boundary, or {NULL x y}. A macro's pins lie on its edge, one row short of its pin
# channel's region, and a cell outside an exclusive region would be legalised out of the
# channel altogether.
proc macro_diode_region {block x y reach} {
  set best NULL
  set best_distance $reach
  set best_point [list $x $y]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$distance <= $best_distance} {
        set best [$block findGroup [$region getName]]
        set best_distance $distance
        set best_point [list $inside_x $inside_y]
      }
    }
  }
  return [concat [list $best] $best_point]
}

proc macro_diode_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::MACRO_DIODE_MASTER]
  if {$master eq "NULL"} {
    utl::error FLW 960 "macro diodes: no master $::MACRO_DIODE_MASTER"
  }
  set reach [ord::microns_to_dbu $::MACRO_DIODE_REACH]
  set width [$master getWidth]
  set height [$master getHeight]

  # the pins to protect: each macro input, and each cell input on a net that a macro drives
  set targets {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![macro_diode_signal $net]} continue
      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm macro]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink_master isBlock] || [$sink_master getType] eq "CORE_ANTENNACELL"} continue
          if {![$sink isInputSignal]} continue
          lappend targets [list $sink cell]
        }
      }
    }
  }
  if {$macros == 0} {
    utl::error FLW 961 "macro diodes: the design holds no macro"
  }

  set index 0
  set ::macro_diodes_added {}
  set added [dict create macro 0 cell 0]
  set beside [dict create macro 0 cell 0]
  foreach target $targets {
    lassign $target iterm kind
    set net [$iterm getNet]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [macro_diode_centre [$iterm getBBox]] x y
    # served: a diode on the net that was added for this pin, or any diode within reach
    set found 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
      set property [odb::dbStringProperty_find $other_inst macro_diode_pin]
      if {$property ne "NULL" && [$property getValue] eq $key} {
        set found 1
        break
      }
      lassign [macro_diode_centre [$other_inst getBBox]] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set found 1
        break
      }
    }
    if {$found} {
      dict incr beside $kind
      continue
    }
    while {[$block findInst "macro_diode_$index"] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master "macro_diode_$index"]
    incr index
    odb::dbStringProperty_create $diode macro_diode_pin $key
    [$diode findITerm A] connect $net
    if {$kind eq "cell"} {
      set group [[$iterm getInst] getGroup]
    } else {
      lassign [macro_diode_region $block $x $y [expr {2 * $height}]] group x y
    }
    $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $diode setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    lappend ::macro_diodes_added $diode
    dict incr added $kind
  }
  set total [expr {[dict get $added macro] + [dict get $added cell]}]
  utl::report [format "macro diodes: %d added (%d at macro inputs, %d at cell inputs driven by a macro), %d pins already served (their own diode, or another within %.1f um)" \
    $total [dict get $added macro] [dict get $added cell] \
    [expr {[dict get $beside macro] + [dict get $beside cell]}] $::MACRO_DIODE_REACH]
  return $total
}


# macro_diodes, then detailed placement of the added diodes alone: every other placed cell is
# locked while the placer runs. Returns how many it added.
proc macro_diodes_legalised {} {
  set added [macro_diodes]
  if {$added == 0} {
    return 0
  }
  set new [dict create]
  foreach diode $::macro_diodes_added {
    dict set new [$diode getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $added
}
