# LIBRARIES
# Power is reported at the slow corner; the fast corner is loaded only because the wire
# estimates set values for both.
define_corners slow fast
foreach library $::env(POWER_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(POWER_LIBERTY_FAST) {
  read_liberty -corner fast $library
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The port budgets follow the tree once there is one, as in the flow after the clock tree.
set ::clock_tree_built [expr {[llength [get_cells -quiet {clktap_* clkbuf_*}]] > 0}]
read_sdc $::env(POWER_SDC)

# PARASITICS
source $::env(POWER_LAYER_RC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef -corner slow $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "POWER PARASITICS $parasitics; clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set annotation $::env(POWER_OUT)/annotation.txt
report_activity_annotation -report_unannotated > $annotation
set file [open $annotation]
set counts [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
    dict incr counts $source $count
  }
}
close $file
set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
set pins 0
dict for {source count} $counts {
  incr pins $count
}
puts "POWER PINS annotated $annotated of $pins"

# DESIGN
report_power -scene slow -digits 5
set scene [sta::find_scene slow]
set groups [sta::design_power $scene]
foreach group {design sequential combinational clock macro pad} {
  lassign [lrange $groups 0 3] internal switching leakage total
  set groups [lrange $groups 4 end]
  puts "POWER [string toupper $group] internal $internal switching $switching leakage $leakage total $total"
}

# NETS FROM THE PORTS
# No cell drives them, so no power is counted on them. Before the clock tree is built the
# clock ports drive every register's clock pin.
set loads [dict create clock 0.0 data 0.0]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  lassign [get_property [sta::find_pin $name] activity] density duty origin
  dict set loads [expr {$origin eq "clock" ? "clock" : "data"}] \
    [expr {[dict get $loads [expr {$origin eq "clock" ? "clock" : "data"}]] + $density * [$net capacitance $scene max]}]
}
puts "POWER PORTS clock [dict get $loads clock] data [dict get $loads data]"

# INSTANCES
# Names from the synthesis keep the units' hierarchy as a plain /, while the clock tree
# builder names its buffers after nets and escapes the /, so those count as cells of the top.
proc top_level {name} {
  return [expr {![regexp {(^|[^\\])/} $name]}]
}

set file [open $::env(POWER_OUT)/power_instances.tsv w]
puts $file "instance\tmaster\ttop\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set top [top_level [[sta::sta_to_db_inst $inst] getName]]
  puts $file "[get_full_name $inst]\t[get_property $inst ref_name]\t$top\t$internal\t$switching\t$leakage\t$total"
}
close $file

# LOADS OF THE CELLS AT THE TOP
# Repair and tree buffers carry no unit in their names; their loads give it. A net that the
# timer finds in a clock network is marked.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set file [open $::env(POWER_OUT)/power_nets.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![top_level $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend loads [$port getName]
    }
    set clock [dict exists $clock_nets [$net getName]]
    puts $file [join [list [$net getName] $name $clock {*}$loads] \t]
  }
}
close $file
puts "POWER REPORT DONE"
