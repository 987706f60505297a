# Objects that a constraint names but the design lacks leave STA warnings in the log, which the
# make rule rejects. CHECK_MODE grid checks the supply grid alone, on a database whose cells are
# either legalized or not yet placed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

if {$::env(CHECK_MODE) eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $::env(LOG_DIR) power_grid_$net.rpt]} message]} {
      fail "$net grid: $message"
    }
  }
  puts [expr {$failures ? "FLOW CHECK FAIL in grid" : "FLOW CHECK PASS in grid"}]
  exit $failures
}

# CONSTRAINTS
set sdc [file join $::env(PROJECT_ROOT) constraints tbd_$::env(CHECK_MODE).sdc]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}

# OpenSTA's check_setup also lists endpoints that only a set_max_delay bounds, such as the
# scan enables; an endpoint counts as unconstrained here only if no check gives it a slack.
set report [file join $::env(LOG_DIR) check_setup_$::env(CHECK_MODE).txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
set unconstrained {}
set listing 0
foreach line $lines {
  if {[regexp {unconstrained endpoints?\.} $line]} { set listing 1; continue }
  if {![regexp {^\s+(\S+)$} $line -> name]} { set listing 0; continue }
  if {!$listing} continue
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports $name] }
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { lappend unconstrained $name }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints in $::env(CHECK_MODE), such as [lrange $unconstrained 0 2]"
}
set text [join $lines \n]
if {[regexp {There (?:are|is) (\d+) unclocked register} $text -> count]} {
  fail "$count unclocked registers in $::env(CHECK_MODE)"
}
if {[regexp {combinational loop} $text]} {
  fail "combinational loops in $::env(CHECK_MODE)"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} { fail "[$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} { fail "[$inst getName] is off the 5 nm grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 16} { fail "[llength $macros] macros, not 16" }

# SUPPLIES
# every supply pin of every cell and macro on VDD or VSS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$floating < 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
      incr floating
    }
  }
}
if {$floating > 5} { fail "and [expr {$floating - 5}] more supply pins" }

if {$failures} {
  puts "FLOW CHECK FAIL ($failures) in $::env(CHECK_MODE)"
  exit 1
}
puts "FLOW CHECK PASS in $::env(CHECK_MODE)"
