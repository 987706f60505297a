# MACRO FIELD
# Macros are found by master and told apart by instance name: u_bp_store ... gen_macro[K] and
# u_metric_store ... gen_bank[B] ... gen_macro[K].

proc field_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index]} {
      error "macro $name has no gen_macro index"
    }
    if {[string match *u_bp_store* $name]} {
      dict set found backpointer $index $inst
    } elseif {[string match *u_metric_store* $name] && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
      dict set found metric $bank $index $inst
    } else {
      error "macro $name is neither a metric nor a backpointer macro"
    }
  }
  if {![dict exists $found backpointer] || [dict size [dict get $found backpointer]] != 8
      || ![dict exists $found metric 1] || [dict size [dict get $found metric 0]] != 4
      || [dict size [dict get $found metric 1]] != 4} {
    error "expected 8 backpointer macros and two banks of 4 metric macros"
  }
  return $found
}

# {xmin ymin xmax ymax} in microns
proc box_microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# The rows of the field, north to south, as {west east orientation}.
# The traceback's step reads macro t with the nibble of macro t+1 (modulo 8), and no wire
# crosses a macro row, so the ring of backpointer macros goes from tile to tile only at the
# field's east end: 0 to 3 round the north tile (east, west, west, east across rows 1, 1,
# 0, 0) and 4 to 7 round the south tile. Each step's pair then faces across a pin channel,
# sits side by side in one row, or (4-3, 0-7) meets round the east end of the seam.
proc field_rows {macros} {
  set backpointer [dict get $macros backpointer]
  set metric [dict get $macros metric]
  return [list \
    [list [dict get $backpointer 2] [dict get $backpointer 3] R0] \
    [list [dict get $backpointer 1] [dict get $backpointer 0] MX] \
    [list [dict get $backpointer 5] [dict get $backpointer 4] R0] \
    [list [dict get $backpointer 6] [dict get $backpointer 7] MX] \
    [list [dict get $metric 0 0] [dict get $metric 0 1] R0] \
    [list [dict get $metric 0 2] [dict get $metric 0 3] MX] \
    [list [dict get $metric 1 0] [dict get $metric 1 1] R0] \
    [list [dict get $metric 1 2] [dict get $metric 1 3] MX]]
}

# Channels of the placed field as name -> {ymin ymax}, and the field's east edge.
proc field_channels {macros} {
  set rows [field_rows $macros]
  set edges {}
  set east 0
  foreach row $rows {
    lassign [box_microns [[lindex $row 0] getBBox]] - bottom - top
    lappend edges [list $bottom $top]
    set east [expr {max($east, [lindex [box_microns [[lindex $row 1] getBBox]] 2])}]
  }
  set channels [dict create east $east]
  foreach {name upper lower} {backpointer_0 0 1 backpointer_1 2 3 central 3 4 metric_0 4 5 metric_1 6 7} {
    dict set channels $name [list [lindex $edges $lower 1] [lindex $edges $upper 0]]
  }
  return $channels
}

# the pin channel nearest to a point in the macro field (a macro's clock pin lies just inside
# the macro, on the edge that faces its channel), or "logic" east of the field
proc channel_of {channels field_east x y} {
  if {$x > $field_east} {
    return logic
  }
  set best logic
  set best_distance ""
  foreach name {backpointer_0 backpointer_1 central metric_0 metric_1} {
    lassign [dict get $channels $name] bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}
