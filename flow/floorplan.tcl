source [file dirname [info script]]/field.tcl

set block [ord::get_db_block]
set die [box_microns [$block getDieArea]]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set macros [field_macros $block]
set channels [field_channels $macros]
set row_height 3.78

# logic field east of the macros, clear of the row cut along the field's edge
set logic_left [expr {[dict get $channels east] + 10.0}]
set logic_right $core_right

# PINS
# Metal2 on the north and south edges, Metal3 on east and west, each centre on its track grid.
proc place_edge_pins {die names edge layer first step} {
  lassign $die die_left die_bottom die_right die_top
  set position $first
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_top]; set size {0.2 1.0} }
      south { set location [list $position $die_bottom]; set size {0.2 1.0} }
      east { set location [list $die_right $position]; set size {1.0 0.2} }
      west { set location [list $die_left $position]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer [lindex $layer 0] -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
    set layer [concat [lrange $layer 1 end] [lindex $layer 0]]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# first track at or above a position
proc on_track {position pitch} {
  return [expr {ceil($position / $pitch - 1e-9) * $pitch}]
}

# map input over the middle of the logic field, four tracks apart
set names [concat map_valid map_ready map_first map_restart [bus map_data 96]]
set step [expr {4 * 0.48}]
set first [on_track [expr {($logic_left + $logic_right - [llength $names] * $step) / 2}] 0.48]
place_edge_pins $die $names north Metal2 $first $step

# sample bus in at the mouth of the central channel, alternating Metal3 and Metal5 a track apart
lassign [dict get $channels central] central_bottom central_top
set names [bus smp_in 144]
set span [expr {[llength $names] * 0.42}]
if {$span > $central_top - $central_bottom - 2 * $row_height} {
  utl::error FLW 911 "central channel is too narrow for the sample bus pins"
}
set first [on_track [expr {($central_bottom + $central_top - $span) / 2}] 0.42]
place_edge_pins $die $names west {Metal3 Metal5} $first 0.42

# sample bus out on the east edge at the same height, two tracks apart
set names [bus smp_out 144]
set step [expr {2 * 0.42}]
set first [on_track [expr {($central_bottom + $central_top - [llength $names] * $step) / 2}] 0.42]
place_edge_pins $die $names east Metal3 $first $step
set sample_out_top [expr {$first + [llength $names] * $step}]

# reports on the east edge north of the sample bus, four tracks apart
set names [concat rpt_valid rpt_ready [bus rpt_data 64]]
set step [expr {4 * 0.42}]
set first [on_track [expr {$sample_out_top + 40.0}] 0.42]
place_edge_pins $die $names east Metal3 $first $step

# south edge, west to east: test, clocks and resets, register port
set width [expr {$logic_right - $logic_left}]
set step [expr {4 * 0.48}]
set names [concat test_mode test_scan_en [bus scan_in 10] [bus scan_out 10]]
set first [on_track [expr {$logic_left + 0.25 * $width - [llength $names] * $step / 2}] 0.48]
place_edge_pins $die $names south Metal2 $first $step

# clock and reset pins 10 um apart, to keep the clocks clear of each other
set names {clk_core rst_core_n clk_smp rst_smp_n clk_reg rst_reg_n}
set first [on_track [expr {$logic_left + 0.5 * $width - 25.0}] 0.48]
place_edge_pins $die $names south Metal2 $first 10.08

set names [concat reg_req reg_ack reg_write [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32]]
set first [on_track [expr {$logic_left + 0.75 * $width - [llength $names] * $step / 2}] 0.48]
place_edge_pins $die $names south Metal2 $first $step

# REGIONS
# Regions for the units whose place the data flow fixes, each sized from its cells' area at a
# target density; the other units follow their pins. They steer global placement only and are
# removed once it is done.
proc unit_instances {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc instance_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc make_region {block type name instances box} {
  if {![llength $instances]} {
    utl::error FLW 912 "region $name has no instances"
  }
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  utl::info FLW 913 [format "region %s: %d cells, %.0f um2 in %.0f x %.0f um (%.0f%%)" $name \
    [llength $instances] [instance_area $instances] [expr {$right - $left}] [expr {$top - $bottom}] \
    [expr {100.0 * [instance_area $instances] / (($right - $left) * ($top - $bottom))}]]
}

# SRAM READ SIDE AND CHANNELS
# No signal crosses a macro row: Metal1 to Metal3 are blocked over the macros, their supply
# pins fill Metal4 and the grid's straps Metal5. A cell in a channel that does not belong
# there draws wires from other channels through the macros (run F1's global route overflowed
# there), so each pin channel is an exclusive region up to the field's east edge for the read
# side of the four macros that face it: wrapper (read-data register) and, for a backpointer
# macro, its read logic (u_read), which picks the address from the next macro's nibble.
# Soft blockages would do the same, but global placement counts every blockage against each
# region's free area.
set field_east [dict get $channels east]
set rows [field_rows $macros]
foreach name {backpointer_0 backpointer_1 metric_0 metric_1} first {0 2 4 6} {
  set instances {}
  foreach row [lrange $rows $first [expr {$first + 1}]] {
    foreach macro [lrange $row 0 1] {
      set unit [regsub {\.u_sram$} [file dirname [$macro getName]] ""]
      lappend instances {*}[unit_instances $block [list "[string map {\\ \\\\ [ \\[ ] \\]} $unit].*"]]
    }
  }
  lassign [dict get $channels $name] bottom top
  make_region $block EXCLUSIVE read_$name $instances \
    [list $core_left [expr {$bottom + $row_height}] $field_east [expr {$top - $row_height}]]
}

# Sample registers: west in the central channel, which carries the sample bus alone and so
# is the west register's region up to the field's east edge; east against the east edge.
set density 0.6
set height [expr {$central_top - $central_bottom - 2 * $row_height}]
set instances [unit_instances $block {u_sample_west/*}]
make_region $block EXCLUSIVE sample_west $instances \
  [list $core_left [expr {$central_bottom + $row_height}] $field_east [expr {$central_top - $row_height}]]

set instances [unit_instances $block {u_sample_east/*}]
set sample_east_length [expr {[instance_area $instances] / $height / $density}]
make_region $block EXCLUSIVE sample_east $instances \
  [list [expr {$core_right - $sample_east_length}] [expr {$central_bottom + $row_height}] $core_right [expr {$central_top - $row_height}]]

# Load bus at the metric channels' mouths: the 256 multiplexers that pick bank 0 or bank 1,
# their select registers and the macros' address and write selects. Left free, global
# placement spread them over both channels and the logic field (run S1: a multiplexer in
# one channel taking its other input from the other channel, -5.8 ns), so they get a strip
# just east of the field, from metric bank 1's channel up to metric bank 0's, which the
# window region leaves free.
set mouth_width 50.0
lassign [dict get $channels metric_1] mouth_bottom -
lassign [dict get $channels metric_0] - mouth_top
set instances {}
foreach inst [unit_instances $block {u_metric_store/*}] {
  if {![string match {u_metric_store/gen_bank*} [$inst getName]]} { lappend instances $inst }
}
make_region $block INCLUSIVE load_bus $instances \
  [list $logic_left [expr {$mouth_bottom + $row_height}] [expr {$logic_left + $mouth_width}] [expr {$mouth_top - $row_height}]]

# Line buffer and lanes: one region west in the logic field, from the mouths of the metric
# channels up to the mouth of the lower backpointer channel, which stays free for the
# traceback. The sample bus crosses it at the central channel. It holds the densest wiring of
# the block: at 45% cell density (run F5, 1,460 um long) its global route used about 100% of
# the tracks over the whole region, while 400 um east of it held almost no cells. So it takes
# the whole logic field east of the load bus strip to the east sample register, less 20 um.
# Global placement still packs the cells to PLACE_DENSITY where their nets pull (runs F7 and
# F8 left the same 400 um empty), so the larger box alone does not spread them. A target of
# 0.46 did spread them (run F9), but the window's nets grew longer and its timing worse.
set instances [unit_instances $block {u_line_buffer/* gen_lane*.u_lane/*}]
set bottom [expr {$core_bottom + $row_height}]
set top [expr {[lindex [dict get $channels backpointer_1] 0] - $row_height}]
set area [instance_area $instances]
set window_left [expr {$logic_left + $mouth_width}]
set length [expr {$logic_right - $sample_east_length - 20.0 - $window_left}]
set density [expr {$area / ($top - $bottom) / $length}]
if {$density > 0.6} {
  utl::error FLW 914 [format "line buffer and lanes would fill %.0f%% of their region: re-plan the field" \
    [expr {100.0 * $density}]]
}
make_region $block INCLUSIVE window $instances [list $window_left $bottom [expr {$window_left + $length}] $top]

# traceback at the mouths of the backpointer channels
set density 0.45
set instances [unit_instances $block {u_traceback/*}]
set bottom [lindex [dict get $channels backpointer_1] 0]
set top [lindex [dict get $channels backpointer_0] 1]
set length [expr {[instance_area $instances] / ($top - $bottom) / $density}]
make_region $block INCLUSIVE traceback $instances [list $logic_left $bottom [expr {$logic_left + $length}] $top]
