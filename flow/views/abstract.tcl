read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 931 "the die does not start at the origin, so the LEF's SIZE would not be its outline"
}

# ABSTRACT
set draft $::env(VIEWS_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set text [read $file]
close $file
file delete $draft
if {![regexp {^(.*\n  OBS\n)(.*?)(  END\nEND [^\n]+\n.*)$} $text -> head obstructions tail]} {
  utl::error FLW 932 "no obstruction section in the abstract"
}

# ANTENNA AREAS
# The abstract gives its pins no antenna areas, so the top's antenna check would pass a long
# net into the block. Each signal pin takes the gate and diffusion areas of the cell pins on
# its net, from the cells' own LEF. A cell pin lists its gate once for each layer, so its
# largest entry counts.
set cell_areas [dict create]
foreach lef $::env(VIEWS_CELL_LEFS) {
  set file [open $lef]
  set master ""
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key $master/$pin
      if {![dict exists $cell_areas $key $kind] || [dict get $cell_areas $key $kind] < $value} {
        dict set cell_areas $key $kind $value
      }
    }
  }
  close $file
}

set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set areas {GATE 0.0 DIFF 0.0}
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    foreach kind {GATE DIFF} {
      if {[dict exists $cell_areas $key $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas $key $kind]}]
      }
    }
  }
  dict set pin_areas [$bterm getName] $areas
}

set pin_lines {}
set pin ""
foreach line [split $head \n] {
  lappend pin_lines $line
  regexp {^  PIN (\S+)$} $line -> pin
  if {[string match "    USE *" $line] && [dict exists $pin_areas $pin]} {
    set areas [dict get $pin_areas $pin]
    if {[dict get $areas DIFF] > 0} {
      lappend pin_lines [format "    ANTENNADIFFAREA %.4f ;" [dict get $areas DIFF]]
    }
    if {[dict get $areas GATE] > 0} {
      lappend pin_lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" [dict get $areas GATE]]
    }
  }
}
set head [join $pin_lines \n]

# PIN CUT-OUTS
# The abstract covers each layer that the block uses with one obstruction, and that covers the
# edge pins and the supply taps too, where the top has to connect. Each layer's obstruction is
# therefore the die less every pin on that layer with the layer's minimum spacing around it.

# rectangles that cover a box less the holes: slabs between the holes' x edges, merged where
# neighbouring slabs leave the same spans free
proc cover_less_holes {box holes} {
  lassign $box left bottom right top
  set clipped {}
  set edges [list $left $right]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    set x1 [expr {max($left, min($right, $x1))}]
    set x2 [expr {max($left, min($right, $x2))}]
    set y1 [expr {max($bottom, min($top, $y1))}]
    set y2 [expr {max($bottom, min($top, $y2))}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend edges $x1 $x2
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set slab_left $left
  set slab_spans {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $clipped {
      lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
      if {$hole_x1 < $x2 && $hole_x2 > $x1} {
        lappend cuts [list $hole_y1 $hole_y2]
      }
    }
    set spans {}
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_y1 cut_y2
      if {$cut_y1 > $y} {
        lappend spans [list $y $cut_y1]
      }
      set y [expr {max($y, $cut_y2)}]
    }
    if {$y < $top} {
      lappend spans [list $y $top]
    }
    if {$spans ne $slab_spans} {
      foreach span $slab_spans {
        lappend rects [list $slab_left [lindex $span 0] $x1 [lindex $span 1]]
      }
      set slab_left $x1
      set slab_spans $spans
    }
  }
  foreach span $slab_spans {
    lappend rects [list $slab_left [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

# pins of each layer, widened by its spacing
set holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                                            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lines {}
foreach {match layer_name} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
  lappend lines "    LAYER $layer_name ;"
  set layer_holes [expr {[dict exists $holes $layer_name] ? [dict get $holes $layer_name] : {}}]
  foreach rect [cover_less_holes $die_box $layer_holes] {
    lappend lines "      RECT [join [lmap value $rect { format %.11g [ord::dbu_to_microns $value] }]] ;"
  }
}

set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file "$head[join $lines \n]\n$tail"
close $file

# read back, so that a malformed abstract stops here
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  utl::error FLW 933 "the abstract read back does not hold the block's [llength [$block getBTerms]] pins"
}
puts "abstract: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
