# PLACED TIMING
# Ideal clocks and wires estimated from placement, read through the flow's make (make run).
source $::env(SCRIPTS_DIR)/load.tcl
set placed_db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "3_place"}]
load_design $placed_db.odb 3_place.sdc
estimate_parasitics -placement

# slacks of the endpoints that report_checks lists in its end format
proc endpoint_slacks {args} {
  set name [file join $::env(OBJECTS_DIR) endpoint_slacks.txt]
  report_checks {*}$args -format end -endpoint_path_count 1 > $name
  set file [open $name]
  set text [read $file]
  close $file
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
  }
  return $slacks
}

set report [open $::env(REPORTS_DIR)/${placed_db}_timing.txt w]
foreach side {max min} corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst [endpoint_slacks -path_group $clock -path_delay $side -corner $corner]
    set failing [endpoint_slacks -path_group $clock -path_delay $side -corner $corner \
                   -group_path_count 1000000 -slack_max 0.0]
    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    set line [format "%s %s %-8s worst %8s ns  total %10.3f ns  failing endpoints %d" $side $corner $clock \
                [expr {[llength $worst] ? [lindex $worst 0] : "none"}] $total [llength $failing]]
    puts $line
    puts $report $line
  }
}
close $report

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_group $clock -path_delay max -corner slow -fields {fanout} -digits 3 \
    >> $::env(REPORTS_DIR)/${placed_db}_timing.txt
}
report_design_area
