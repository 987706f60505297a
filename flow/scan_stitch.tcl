# SCAN CHAINS
# chains 0 to 7 on clk_core, 8 on clk_smp, 9 on clk_reg, as the shift SDC times them

set block [ord::get_db_block]
set core_chains 8
set ports {clk_core {0 1 2 3 4 5 6 7} clk_smp 8 clk_reg 9}

# DOMAINS
# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
    }
    set net [$input getNet]
  }
  error "clock trace too deep"
}

set domains {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { incr plain }
  if {![string match sg13g2_sdf* $master]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $ports $clock]} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend domains $clock $inst
}
if {$plain} {
  utl::error FLW 932 "$plain flops were not replaced by scan flops"
}

# ORDER
proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# A U through the group: up its west half in bands of five rows, turning at each band, then
# down its east half, so the chain starts and ends on the group's south side.
proc serpentine {instances direction} {
  set band [ord::microns_to_dbu 18.9]
  set keyed {}
  foreach inst $instances {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc chain_order {instances} {
  set keyed [lmap inst $instances { list [lindex [centre $inst] 0] $inst }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  set order [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
               [serpentine [lrange $sorted $half end] -1]]

  # A synchronizer's first stage never ends a chain, since shift mode would expose its
  # metastable capture straight at scan_out. No other synchronizer stage ends one either:
  # they sit by their clock's port, and chain 8 ending on the clk_smp reset synchronizer
  # (run S2) put scan_out[8] on a register clocked 1.5 ns before the port registers' mean.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *_stage* [[lindex $order $last] getName]]} break
  }
  set tail [lindex $order $last]
  return [concat [lreplace $order $last $last] [list $tail]]
}

# CHAINS
source [file dirname [info script]]/cluster.tcl
set chains {}
set entries [lmap inst [dict get $domains clk_core] { concat [centre $inst] [list $inst] }]
set groups [lmap group [bisect $entries $core_chains] { lmap entry $group { lindex $entry 2 } }]

# core chains take the core scan ports in west-to-east order of their groups
proc port_x {block name} {
  return [[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] xMin]
}
set by_x [lsort -real -index 0 [lmap group $groups {
  list [expr {double([tcl::mathop::+ {*}[lmap inst $group { lindex [centre $inst] 0 }]]) / [llength $group]}] $group
}]]
set port_order [lsort -integer -index 0 [lmap index [dict get $ports clk_core] {
  list [port_x $block "scan_in\[$index\]"] $index
}]]
foreach entry $by_x port $port_order {
  lappend chains [list [lindex $port 1] clk_core [chain_order [lindex $entry 1]]]
}
foreach clock {clk_smp clk_reg} {
  lappend chains [list [dict get $ports $clock] $clock [chain_order [dict get $domains $clock]]]
}

# CONNECT
# every scan flop's enable hangs on the buffered test_scan_en, beside the clock gates' test pins
proc buffered_input {block name} {
  set load [lindex [[[$block findBTerm $name] getNet] getITerms] 0]
  return [[[$load getInst] findITerm X] getNet]
}
set enable [buffered_input $block test_scan_en]

foreach chain $chains {
  lassign $chain index clock flops

  set source [buffered_input $block "scan_in\[$index\]"]

  foreach flop $flops {
    [$flop findITerm SCE] connect $enable
    [$flop findITerm SCD] connect $source
    set source [[$flop findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $source
    }
  }

  # tail: the scan output's port buffer moves from its tie cell to the last flop
  set term [$block findBTerm "scan_out\[$index\]"]
  set input [[[lindex [[$term getNet] getITerms] 0] getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $source
  foreach iterm [$tie_net getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $cell
    }
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 933 "scan chain $index on $clock: [llength $flops] flops"
}

# CHAIN LIST
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $::env(TBD_SCAN_CHAINS) w]
puts $out "{\"scan_enable\": \"test_scan_en\", \"chains\": \["
set separator ""
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock flops
  puts $out "$separator  {\"scan_in\": [json_string "scan_in\[$index\]"], \"scan_out\": [json_string "scan_out\[$index\]"],"
  puts $out "   \"clock\": \"$clock\", \"length\": [llength $flops], \"flops\": \["
  puts $out "    [join [lmap flop $flops { json_string [$flop getName] }] ",\n    "]\]}"
  set separator ","
}
puts $out "\]}"
close $out
