source [file join [file dirname [info script]] .. flow field.tcl]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {CHECK_DB CHECK_SETTINGS CHECK_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
}

# SETTINGS
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    fail "setting $key is missing"
    return ""
  }
  return [dict get $settings $key]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [expr {$die_right - $die_left}]

# OUTLINE
# The die is the specification's fixed outline; the design area at floorplan (scan flops and
# macros, kept in the database by the floorplan hook) is reported against the core.
set outline {0 0 3478.08 2328.72}
if {[setting DIE_AREA] ne $outline} {
  fail "DIE_AREA is [setting DIE_AREA], not $outline"
}
if {abs($die_left) > 1e-6 || abs($die_bottom) > 1e-6 || abs($die_right - 3478.08) > 1e-3 || abs($die_top - 2328.72) > 1e-3} {
  fail [format "die is (%.2f %.2f) (%.2f %.2f), not the outline %s" $die_left $die_bottom $die_right $die_top $outline]
} else {
  pass [format "die %.2f x %.2f um (%.4f mm2)" $die_right $die_top [expr {$die_right * $die_top / 1e6}]]
}
set property [odb::dbDoubleProperty_find $block tbd_floorplan_area_um2]
if {$property eq "NULL"} {
  fail "the database has no floorplan design area"
} else {
  pass [format "utilization at floorplan %.2f%%" [expr {100.0 * [$property getValue] / ($core_width * $core_height)}]]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) > 0.005} {
  fail [format "core is %.1f x %.1f um (%.3f:1)" $core_width $core_height $aspect]
} else {
  pass [format "core %.1f x %.1f um, 1.5:1 east-west" $core_width $core_height]
}

# MACROS
if {[catch {field_macros $block} macros]} {
  fail $macros
  set macros {}
}
set halo_x 10.0
set halo_y 3.78
set rows {}
set before $failures
if {$macros ne {}} {
  set rows [field_rows $macros]
  set index 0
  foreach row $rows {
    lassign $row west east orientation
    foreach macro [list $west $east] {
      set name [$macro getName]
      lassign [box_microns [$macro getBBox]] left bottom right top
      if {[$macro getOrient] ne $orientation} {
        fail "$name is [$macro getOrient], row $index needs $orientation"
      }
      if {![$macro isFixed]} {
        fail "$name is not fixed"
      }
      if {$left < $core_left - 1e-6 || $right > $core_right + 1e-6 || $bottom < $core_bottom - 1e-6 || $top > $core_top + 1e-6} {
        fail "$name lies outside the core"
      }
      lassign [$macro getLocation] x y
      if {$x % 5 || $y % 5} {
        fail "$name is off the manufacturing grid"
      }
      # signal pins on the edge that faces this row's channel
      set pin_y {}
      foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set pins_low [expr {abs([tcl::mathfunc::max {*}$pin_y] - $bottom) < 1.0}]
      set pins_high [expr {abs([tcl::mathfunc::min {*}$pin_y] - $top) < 1.0}]
      if {($orientation eq "R0" && !$pins_low) || ($orientation eq "MX" && !$pins_high)} {
        fail "$name has its pins away from its channel"
      }
    }
    if {abs([lindex [box_microns [$west getBBox]] 0] - $core_left) > 1e-6} {
      fail "row $index does not start at the core's west edge"
    }
    incr index
  }

  # macros never overlap
  set boxes {}
  foreach row $rows {
    foreach macro [lrange $row 0 1] { lappend boxes [list [$macro getName] [box_microns [$macro getBBox]]] }
  }
  foreach first $boxes {
    foreach second $boxes {
      if {[lindex $first 0] >= [lindex $second 0]} continue
      lassign [lindex $first 1] a_left a_bottom a_right a_top
      lassign [lindex $second 1] b_left b_bottom b_right b_top
      if {$a_left < $b_right - 1e-6 && $b_left < $a_right - 1e-6 && $a_bottom < $b_top - 1e-6 && $b_bottom < $a_top - 1e-6} {
        fail "[lindex $first 0] overlaps [lindex $second 0]"
      }
    }
  }

  if {$failures == $before} {
    pass "16 macros fixed in the core on the 5 nm grid, apart, in rows from the west edge, pins facing their channels"
  }

  # channels
  set channels [field_channels $macros]
  foreach {name minimum} {backpointer_0 60 backpointer_1 60 central 66 metric_0 100 metric_1 100} {
    lassign [dict get $channels $name] low high
    if {$high - $low < $minimum} {
      fail [format "%s channel is %.1f um, less than %d" $name [expr {$high - $low}] $minimum]
    } else {
      pass [format "%s channel %.1f um" $name [expr {$high - $low}]]
    }
  }

  # keep-outs: no cell row within the halo of a macro, and once the cells are legalized, no cell
  proc in_halo {box macro_boxes halo_x halo_y} {
    lassign $box left bottom right top
    foreach entry $macro_boxes {
      lassign [lindex $entry 1] m_left m_bottom m_right m_top
      if {$left < $m_right + $halo_x - 1e-6 && $right > $m_left - $halo_x + 1e-6 \
          && $bottom < $m_top + $halo_y - 1e-6 && $top > $m_bottom - $halo_y + 1e-6} {
        return [lindex $entry 0]
      }
    }
    return ""
  }
  set rows_in 0
  foreach row [$block getRows] {
    if {[in_halo [box_microns [$row getBBox]] $boxes $halo_x $halo_y] ne ""} { incr rows_in }
  }
  if {$rows_in} {
    fail "$rows_in cell rows reach into macro keep-outs"
  }
  set legal 1
  set site [ord::microns_to_dbu 0.48]
  set row_y {}
  foreach row [$block getRows] { dict set row_y [lindex [$row getOrigin] 1] 1 }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {($x - [[$block getCoreArea] xMin]) % $site || ![dict exists $row_y $y]} { set legal 0; break }
  }
  set intruders 0
  if {$legal} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set macro [in_halo [box_microns [$inst getBBox]] $boxes $halo_x $halo_y]
      if {$macro ne ""} {
        if {$intruders < 5} { fail "[$inst getName] lies within the keep-out of $macro" }
        incr intruders
      }
    }
  }
  if {$intruders > 5} {
    fail "and [expr {$intruders - 5}] more cells within keep-outs"
  } elseif {!$intruders && !$rows_in} {
    pass "keep-outs of 10 um east-west and one row north-south: no row[expr {$legal ? ", no cell" : ", cells not yet legalized"}]"
  }
}

# PINS
proc pin_side {term} {
  global die_left die_bottom die_right die_top
  set box [box_microns [[lindex [$term getBPins] 0] getBBox]]
  lassign $box left bottom right top
  if {abs($top - $die_top) < 1e-3} { return north }
  if {abs($bottom - $die_bottom) < 1e-3} { return south }
  if {abs($right - $die_right) < 1e-3} { return east }
  if {abs($left - $die_left) < 1e-3} { return west }
  return none
}

set sides {
  map_* north  rpt_* east  smp_in* west  smp_out* east  reg_* south
  clk_* south  rst_* south  test_* south  scan_* south
}
set misplaced 0
set layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]] || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  set side [pin_side $term]
  if {$wanted eq ""} {
    fail "$name belongs to no pin group"
  } elseif {$side ne $wanted} {
    if {$misplaced < 5} { fail "$name is on the $side edge, its group belongs $wanted" }
    incr misplaced
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[string match smp_in* $name] && $macros ne {}} {
    lassign [box_microns [[lindex [$term getBPins] 0] getBBox]] - bottom - top
    lassign [dict get $channels central] low high
    if {$bottom < $low || $top > $high} {
      fail "$name lies outside the central channel's mouth"
      incr misplaced
    }
  }
}
if {$misplaced > 5} {
  fail "and [expr {$misplaced - 5}] more pins off their edge"
} elseif {!$misplaced} {
  pass "every signal pin on its group's edge, sample inputs at the central channel"
}
foreach layer [dict keys $layers] {
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "signal pins on $layer"
  }
}

# ROUTING LAYERS
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "signal routing is set to [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], not Metal2-Metal5"
} else {
  pass "signals routed on Metal2 to Metal5 over Metal1 pins"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are wired above Metal5"
}

# SUPPLY PINS
# VDD, VSS, VDD, VSS, VDD on the north edge and VSS, VDD, VSS, VDD, VSS on the south edge,
# at odd tenths of the die width, on TopMetal2, and no other supply pin.
set expected {}
foreach fraction {0.1 0.3 0.5 0.7 0.9} north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS} {
  lappend expected [list north $fraction $north] [list south $fraction $south]
}
set found {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set centre [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_left}]
      set fraction [expr {round(10.0 * $centre / $die_width) / 10.0}]
      if {abs($centre - $fraction * $die_width) > 1.0} {
        fail [format "%s pin at %.1f um is not at a tenth of the width" [$term getName] $centre]
      }
      if {$layer ne "TopMetal2"} {
        fail "[$term getName] has a pin on $layer"
      }
      set edge [expr {abs([ord::dbu_to_microns [$box yMax]] - $die_top) < 1e-3 ? "north" :
                     (abs([ord::dbu_to_microns [$box yMin]] - $die_bottom) < 1e-3 ? "south" : "inside")}]
      lappend found [list $edge $fraction [$term getName]]
    }
  }
}
if {[lsort $found] ne [lsort $expected]} {
  fail "supply pins are [lsort $found]"
} else {
  pass "ten supply taps on TopMetal2 at odd tenths, north VDD first, south VSS first"
}

# SCAN CHAINS
# Each chain is traced through the netlist from its scan input to its scan output.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# nets that a net reaches through buffers and delay cells, which repair may insert anywhere
proc buffered_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# the pins of one name that a net reaches directly or through buffers
proc through_buffers {net pin} {
  set found {}
  foreach each [concat [list $net] [buffered_nets $net]] {
    foreach iterm [$each getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} { lappend found $iterm }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { fail "[$inst getName] is no scan flop" }
}
set clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 clk_smp 9 clk_reg}
set lengths {}
set stitched 0
dict for {index clock} $clocks {
  set term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$term eq "NULL" || $out_term eq "NULL"} {
    fail "scan port $index is missing"
    continue
  }
  set net [$term getNet]
  set length 0
  set last ""
  set problem ""
  while {1} {
    set next [lmap iterm [through_buffers $net SCD] { $iterm getInst }]
    if {[llength $next] > 1} {
      set problem "net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    if {![llength $next]} break
    set next [lindex $next 0]
    if {[clock_port [[$next findITerm CLK] getNet]] ne $clock} {
      set problem "[$next getName] is not on $clock"
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$length > $scan_flops} { set problem "loop"; break }
  }
  # the chain must end at the scan output
  set ends [expr {[$out_term getNet] in [concat [list $net] [buffered_nets $net]]}]
  if {$problem ne ""} {
    fail "chain $index: $problem"
  } elseif {!$length || !$ends} {
    fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\]"
  } elseif {[string match *first_stage* [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  } else {
    dict set lengths $index $length
    incr stitched $length
  }
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
} elseif {[dict size $lengths] == 10} {
  set core [lmap index {0 1 2 3 4 5 6 7} { dict get $lengths $index }]
  set spread [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
  if {$spread > 0.05 * [tcl::mathfunc::max {*}$core]} {
    fail "core chains range from [tcl::mathfunc::min {*}$core] to [tcl::mathfunc::max {*}$core] flops"
  } else {
    pass "ten chains hold all $scan_flops scan flops, one clock each; core chains [join $core /], clk_smp [dict get $lengths 8], clk_reg [dict get $lengths 9]"
  }
}

# the chain list for the shift simulation agrees with the netlist
set file [open $::env(CHECK_CHAINS)]
set text [read $file]
close $file
set listed [regexp -all -inline {"length": (\d+)} $text]
set listed_lengths [lmap {- length} $listed { set length }]
if {[dict size $lengths] == 10 && $listed_lengths ne [dict values [lsort -stride 2 -integer -index 0 $lengths]]} {
  fail "chain list lengths $listed_lengths differ from the netlist"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
