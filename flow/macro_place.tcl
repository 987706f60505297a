# MACRO FIELD
# Two columns of macros against the west edge, eight rows in four tiles. In a tile the upper
# row (R0) has its pins on its south edge and the lower row (MX) on its north edge, so both
# face the pin channel between them. North to south: backpointer subdwells 0-3, backpointer
# subdwells 4-7, central channel, metric bank 0, metric bank 1.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48

source [file dirname [info script]]/field.tcl
set rows [field_rows [field_macros $block]]
set master [[lindex $rows 0 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# CHANNELS
# Gap below each row: a backpointer pin channel (about 100 wires), the back-to-back seam
# between tiles, the central channel (144 sample wires), a metric pin channel (about 280).
# Everything is counted in cell rows, so each macro row and each channel starts on a row.
# Each seam keeps one row, which cut_rows removes: macros abutted there (1.44 um apart in
# run S2) broke NW.b1 along both seams, whose p-well between the macros' n-wells must be
# 1.8 um wide.
set nominal {80 0 80 70 120 0 120 0}
set minimum {60 3.78 60 66 100 3.78 100 0}
set fixed {0 1 0 0 0 1 0 0}

set macro_rows [expr {int(ceil($macro_height / $row_height - 1e-6))}]
set core_rows [expr {int(floor(($core_top - $core_bottom) / $row_height + 1e-6))}]
set free_rows [expr {$core_rows - 8 * $macro_rows - [tcl::mathop::+ {*}$fixed]}]
set minimum_rows [expr {int(ceil([tcl::mathop::+ {*}$minimum] / $row_height)) - [tcl::mathop::+ {*}$fixed]}]
if {$free_rows < $minimum_rows} {
  utl::error FLW 904 [format "the macro stack leaves %d rows for channels and needs %d: re-plan the field" \
    $free_rows $minimum_rows]
}

# Free rows go to the channels in proportion to their nominal widths, largest remainder first.
set nominal_sum [tcl::mathop::+ {*}$nominal]
set gaps {}
set remainders {}
set index 0
foreach width $nominal {
  set share [expr {$free_rows * double($width) / $nominal_sum}]
  lappend gaps [expr {int(floor($share))}]
  lappend remainders [list $index [expr {$share - floor($share)}]]
  incr index
}
set left_over [expr {$free_rows - [tcl::mathop::+ {*}$gaps]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$left_over <= 0} break
  lset gaps [lindex $entry 0] [expr {[lindex $gaps [lindex $entry 0]] + 1}]
  incr left_over -1
}
set gaps [lmap gap $gaps extra $fixed {expr {$gap + $extra}}]
foreach gap $gaps low $minimum {
  if {$gap * $row_height < $low} {
    utl::error FLW 905 "a channel came out below its minimum width: re-plan the field"
  }
}

# PLACE
# The rows are stacked down from the top of the core, west macros on the core's west edge.
# The columns stand 5 um apart: the macros' n-wells and buried n-layers reach their edges,
# and abutted columns (0.3 um apart in run F4) broke NW.b1, NBL.c and NBL.d, which want
# 3.2 um or more between them.
set column_gap 5.0
set east_x [expr {$core_left + ceil(($macro_width + $column_gap) / $site_width) * $site_width}]
set row_index $core_rows
foreach row $rows gap $gaps {
  lassign $row west east orientation
  set row_index [expr {$row_index - $macro_rows}]
  set bottom [expr {$core_bottom + $row_index * $row_height}]
  place_macro -macro_name [$west getName] -location [list $core_left $bottom] -orientation $orientation -exact
  place_macro -macro_name [$east getName] -location [list $east_x $bottom] -orientation $orientation -exact
  set row_index [expr {$row_index - $gap}]
}
