read_db $::env(CONGESTION_DB)
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/pre_global_route.tcl

# GLOBAL ROUTE
# Only when a report is named. Overflow is allowed here so that the map can show it, while
# the flow stops on it.
if {[info exists ::env(CONGESTION_REPORT)]} {
  set start [clock milliseconds]
  global_route -congestion_iterations 30 -verbose -allow_congestion \
    -congestion_report_file $::env(CONGESTION_REPORT)
  puts [format "global route %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {[info exists ::env(CONGESTION_ROUTED_DB)]} {
    write_db $::env(CONGESTION_ROUTED_DB)
  }
}

# ROUTED GCELLS
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DB) has no global routing"
}
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
foreach layer $layers {
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set routed($layer,$i,$j) [$grid getUsage $layer $i $j]
    }
  }
}

# RESERVED TRACKS
# The router stores blocked and adjusted tracks as usage. A second pass that routes no net
# leaves only those, and the wires are the difference. This pass frees fewer Metal2 tracks
# at pins than the real one, so a few Metal2 tiles read below zero. They are clipped, which
# leaves the overflow unchanged.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0 -allow_congestion
set grid [$block getGCellGrid]

set file [open $::env(CONGESTION_CSV) w]
puts -nonewline $file "x0,y0,x1,y1"
foreach layer $layers {
  set name [$layer getName]
  puts -nonewline $file ",${name}_usage,${name}_capacity"
  set usage($name) 0
  set capacity($name) 0
  set overflow($name) 0
  set below($name) 0
}
puts $file ""
for {set i 0} {$i < $columns} {incr i} {
  set x0 [ord::dbu_to_microns [lindex $xs $i]]
  set x1 [ord::dbu_to_microns [lindex $xs [expr {$i + 1}]]]
  for {set j 0} {$j < $rows} {incr j} {
    set line "$x0,[ord::dbu_to_microns [lindex $ys $j]],$x1,[ord::dbu_to_microns [lindex $ys [expr {$j + 1}]]]"
    foreach layer $layers {
      set name [$layer getName]
      set reserved [$grid getUsage $layer $i $j]
      if {$routed($layer,$i,$j) < $reserved} {
        incr below($name)
      }
      set wires [expr {max(0, $routed($layer,$i,$j) - $reserved)}]
      set free [expr {[$grid getCapacity $layer $i $j] - $reserved}]
      append line [format ",%.0f,%.0f" $wires $free]
      set usage($name) [expr {$usage($name) + $wires}]
      set capacity($name) [expr {$capacity($name) + $free}]
      set overflow($name) [expr {$overflow($name) + max(0, $wires - $free)}]
    }
    puts $file $line
  }
}
close $file

# TOTALS
# Many tiles below zero, or no wires at all, mean that the database was routed with other
# layer settings or is detail-routed, whose wires the second pass counts as blockages.
set total 0
foreach layer $layers {
  set name [$layer getName]
  puts [format "%s %.0f %.0f %.0f" $name $usage($name) $capacity($name) $overflow($name)]
  set total [expr {$total + $usage($name)}]
  if {$below($name) > 0.02 * $columns * $rows} {
    error "$::env(CONGESTION_DB): $below($name) $name tiles hold fewer tracks than the second pass reserves"
  }
}
if {$total == 0} {
  error "$::env(CONGESTION_DB) shows no wires above the reserved tracks"
}

# MACROS
if {[info exists ::env(CONGESTION_MACROS)]} {
  set file [open $::env(CONGESTION_MACROS) w]
  puts $file "name,x0,y0,x1,y1"
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      set box [$instance getBBox]
      puts $file [join [list [$instance getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] ,]
    }
  }
  close $file
}
