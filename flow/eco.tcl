source $::env(SCRIPTS_DIR)/load.tcl
utl::set_metrics_stage "eco__{}"
set ::eco_dir [file dirname [file normalize [info script]]]

foreach var {ECO_STEP ECO_SOURCE_ODB ECO_SOURCE_SDC TBD_FUNC_SDC RCX_RULES FILL_CELLS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    utl::error FLW 980 "ECO: $var is not set"
  }
}
foreach file [list $::env(ECO_SOURCE_ODB) $::env(ECO_SOURCE_SDC) $::env(TBD_FUNC_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 981 "ECO: cannot read $file"
  }
}
# OpenRCX rewrites the wires that it reads, and the detailed router then stops on them
# (DRT-1010, non-orthogonal wire). So the step 'extract' writes the SPEF in a session of its
# own, and the step 'repair' reads it with the database as routed.
if {$::env(ECO_STEP) ne "extract" && $::env(ECO_STEP) ne "repair"} {
  utl::error FLW 984 "ECO: ECO_STEP is $::env(ECO_STEP), not extract or repair"
}
# Each corner reads a copy of the ECO's SPEF at sign-off's capacitance scale.
source [file join $::eco_dir spef_corners.tcl]
source [file join $::eco_dir macro_diodes.tcl]
# The margin is for the nets that are routed again, which the repair sees on placement estimates.
set setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
# The ECO changes as little as it can. Its parasitics are sign-off's own (the figures before
# the repair equal sign-off's), so hold needs no margin beyond a small one for the nets that are
# routed again, and repair_design treats only what breaks the library's limits, without the
# margins that the stages before routing repair to (SLEW_MARGIN, CAP_MARGIN). With those
# margins and the flow's hold margin of 0.1 ns, the ECO on S5's base route added 770 cells
# (332 hold buffers, 333 wire buffers), routed 3,891 nets again, and setup went from -1.18 ns
# to -2.00 ns: new fanout buffers in the line buffer, legalized and routed among locked cells,
# drove up to 0.59 pF.
set hold_margin 0.02
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# DESIGN FROM THE ROUTED VARIANT
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE_ODB)
log_cmd read_sdc $::env(ECO_SOURCE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
# New nets are estimated with the wire values fitted to sign-off's extraction. On run S3's
# global routes the platform's values read -0.81 ns where sign-off read -2.49 ns.
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 982 "ECO: $::env(ECO_SOURCE_ODB) holds no global routes"
}

# The platform's extraction rules hold one nominal corner, which each scene reads at its own scale.
proc eco_extract {tag} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  foreach scene [sta::scenes] {
    set scaled [file rootname $spef]_$scene.spef
    write_corner_spef $spef $scene $scaled
    log_cmd read_spef -corner $scene $scaled
  }
}

# PORT BUDGETS ON THE ROUTED TREE
# The functional SDC gives each port's delay against the register nearest its clock's mean
# arrival, and resolves that register and its latency when it is read. The routed variant's
# SDC (ECO_SOURCE_SDC) holds them as resolved after the clock tree, on placement estimates.
# Sign-off resolves them on the routed tree and its extraction: in run S8 it took a west
# sample register at 0.94 ns as clk_smp's reference where the flow's SDC held budgets from
# after the tree, and the ECO saw output hold at smp_out met (+0.058 ns at fast) while
# sign-off read -0.058 ns. So the ECO reads the functional SDC again, as the step after the
# clock tree does (flow/post_cts.tcl), each time the parasitics or the clock tree change.
#
# Sign-off's reference register is the one nearest its clock's mean arrival, and which one
# that is turns on picoseconds where the registers' latencies leave a gap around the mean.
# clk_smp's sample registers arrive in two groups, the east ones about 0.2 ns before the west
# ones at the fast corner, with the mean between them: in run S8 sign-off took a west register
# (0.94 ns) and the ECO's session, whose latencies differ slightly (two corners loaded, its
# own extraction of the same wires), an east one (0.79 ns), so the ECO saw output hold at
# smp_out +0.056 ns where sign-off read -0.058 ns. The ports' minimum delays are therefore
# made as strict as either neighbour of the mean would make them, at each corner loaded:
# each keeps the SDC's reference register and takes the gap to the nearest register at or
# after the mean (outputs) or at or before it (inputs). Maximum delays stay as read: setup in
# the ECO agreed with sign-off in S6 and S8, and the ports' setup budgets are not the limit.
proc eco_constraints {} {
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  log_cmd read_sdc $::env(TBD_FUNC_SDC)
  source [file join $::eco_dir scan_port_hold.tcl]
  set_propagated_clock [all_clocks]
  eco_port_hold_budgets
}

# The functional ports of each clock as the functional SDC groups them; the scan ports, the
# resets, the clocks, the test controls and the supplies have their own constraints.
set ::eco_port_groups {
  clk_core {inputs {map_valid map_first map_restart map_data[*] rpt_ready}
            outputs {map_ready rpt_valid rpt_data[*]}}
  clk_smp  {inputs {smp_in[*]} outputs {smp_out[*]}}
  clk_reg  {inputs {reg_req reg_write reg_addr[*] reg_wdata[*]} outputs {reg_ack reg_rdata[*]}}
}
set ::eco_other_ports {VDD VSS clk_core clk_smp clk_reg rst_core_n rst_smp_n rst_reg_n test_mode test_scan_en
  scan_in[*] scan_out[*]}

proc eco_port_hold_budgets {} {
  # every port is in a group or among the others, so that a port added to the SDC is not missed
  set listed {}
  foreach pattern $::eco_other_ports {
    lappend listed {*}[lmap port [get_ports $pattern] {get_full_name $port}]
  }
  dict for {clock sides} $::eco_port_groups {
    dict for {side patterns} $sides {
      lappend listed {*}[lmap port [get_ports $patterns] {get_full_name $port}]
    }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $listed} {
      utl::error FLW 991 "ECO: port [get_full_name $port] is in no port group of flow/eco.tcl"
    }
  }
  dict for {clock sides} $::eco_port_groups {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
      utl::error FLW 992 "ECO: $clock has [llength $chosen] reference registers from the SDC, not one"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    lassign [::clock_arrival::measure $clock] name pins means
    set at_reference [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $clock]
    set later 0.0
    set earlier 0.0
    dict for {corner mean} $means {
      set after ""
      set before ""
      dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock $corner]} continue
        set time [dict get $rising $clock $corner]
        if {$time >= $mean && ($after eq "" || $time < $after)} {
          set after $time
        }
        if {$time <= $mean && ($before eq "" || $time > $before)} {
          set before $time
        }
      }
      if {$after eq "" || $before eq "" || ![dict exists $at_reference $corner]} {
        utl::error FLW 993 "ECO: no register latency of $clock around its mean at corner $corner"
      }
      set at [dict get $at_reference $corner]
      utl::report [format "ECO budget %s %s: reference %s at %.3f ns, mean %.3f ns, nearest registers\
        before and after it at %.3f and %.3f ns" $clock $corner [get_full_name $reference] \
        [sta::time_sta_ui $at] [sta::time_sta_ui $mean] [sta::time_sta_ui $before] [sta::time_sta_ui $after]]
      set later [expr {max($later, $after - $at)}]
      set earlier [expr {min($earlier, $before - $at)}]
    }
    set outputs [get_ports [dict get $sides outputs]]
    set inputs [get_ports [dict get $sides inputs]]
    if {$later > 0} {
      set_output_delay -clock $clock -reference_pin $reference -min [expr {-[sta::time_sta_ui $later]}] $outputs
    }
    if {$earlier < 0} {
      set_input_delay -clock $clock -reference_pin $reference -min [sta::time_sta_ui $earlier] $inputs
    }
    utl::report [format "ECO budget %s: output minimum delay %.3f ns, input minimum delay %.3f ns" \
      $clock [expr {-[sta::time_sta_ui $later]}] [sta::time_sta_ui $earlier]]
  }
}

# DESIGN MISSES
# The timer counts each antenna diode's pin as a load, while sign-off counts a diode as
# capacitance only: in run S8 the ECO found 21 "fanout" misses that sign-off did not, and its
# repair_design put 34 buffers on them, took setup from +0.029 ns to -0.851 ns before
# repair_timing, and left two of the buffers over 300 fF once routed. So the diodes are
# detached while the misses are counted and repaired, and attached again to the same nets
# after; repair_design runs only if a slew, capacitance or fanout miss is left without them.
proc eco_detach_diodes {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    # The macro diodes (flow/macro_diodes.tcl) stay: global route's repair ran with all but
    # those it adds after its second round on their nets, and a pin detached and attached
    # again in this session costs its net its routing.
    if {[odb::dbStringProperty_find $inst macro_diode_pin] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  utl::report "ECO repair: [llength $detached] antenna diode pins detached for repair_design"
  return $detached
}

proc eco_attach_diodes {detached} {
  foreach entry $detached {
    lassign $entry iterm net
    $iterm connect $net
  }
  utl::report "ECO repair: [llength $detached] antenna diode pins attached again"
}

proc eco_design_misses {tag} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_${tag}_design.rpt
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::report "ECO $tag: $slew slew, $cap capacitance, $fanout fanout misses (5_4_eco_${tag}_design.rpt)"
  return [expr {$slew + $cap + $fanout}]
}

# figures, each corner apart
proc eco_figures {tag} {
  foreach scene [sta::scenes] {
    set name $scene
    set scene [sta::find_scene $name]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
    utl::report "ECO $tag $name: setup WNS $setup ns, TNS $tns ns, hold WNS $hold ns"
  }
  utl::report "ECO $tag: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min]"
  # the counts need the checkers that report_check_types sets up
  set electrical $::env(REPORTS_DIR)/5_4_eco_${tag}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input net fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_${tag}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input net fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/5_4_eco_${tag}_hold.rpt
  utl::report "ECO $tag: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count],\
    fanout violations [sta::max_fanout_violation_count]"
}

# pins, cells, locations and orientations
proc net_signature {net} {
  set sig {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend sig [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend sig [list PORT [$bterm getName]]
  }
  return [lsort $sig]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    lappend nets $net
  }
  return $nets
}

if {$::env(ECO_STEP) eq "extract"} {
  eco_extract before
  eco_constraints
  eco_figures before
  utl::report "ECO EXTRACT DONE"
  exit
}
# New nets take placement estimates, the rest the extraction. Without an estimate the
# resizer falls back to wire-load models (EST-0027), and the first ECO on S2 sized its
# fanout buffers for almost no wire: one sg13g2_buf_1 came to drive 0.60 pF when routed.
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# STATE BEFORE THE REPAIR
set masters_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set signatures_before [dict create]
foreach net [signal_nets $block] {
  dict set signatures_before [$net getName] [net_signature $net]
}

log_cmd remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
# the flow's routing capacity (the global route stage's own start also adds the macro diodes)
source [file join $::eco_dir pre_global_route.tcl]
log_cmd global_route -start_incremental

source [file join [file dirname [info script]] eco_clocks.tcl]
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_constraints

# USEFUL SKEW AT THE TRACEBACK'S NIBBLE INDEX
# The paths into the traceback's read_doppler_late registers start at the backpointer
# macros' read-data registers, which take clk_core from the backpointer tap at the end of the
# trunk, about 1.1 ns after these registers at the slow corner. In run S14 they were the only
# setup misses after both ECO rounds (-0.013 ns). In trial E8, with a setup margin of 0.15 ns,
# the first round's routed result read -0.062 ns on them and the second round's repair ended
# at +0.003 ns on its own estimate: repair has no move left on them. The paths out of the
# registers, to the backpointer store's nibble index registers, had 4.0 ns to spare. So the
# 32 registers take their clock through one more sg13g2_buf_2 on each clock net that feeds
# them, placed at their centre; the repair that follows sees the new arrival and repairs hold
# on it at the fast corner. A round on a database that has the buffers already adds none.
proc eco_skew {} {
  set block [ord::get_db_block]
  set present 0
  foreach inst [$block getInsts] {
    if {[string match "*eco_skew_*" [$inst getName]]} {
      incr present
    }
  }
  if {$present > 0} {
    utl::report "ECO skew: $present buffers already on the clock of read_doppler_late"
    return
  }
  set pins [get_pins {u_traceback/read_doppler_late[*]$_DFF_PN0_/CLK}]
  if {[llength $pins] != 32} {
    utl::error FLW 994 "ECO skew: [llength $pins] clock pins of read_doppler_late, not 32"
  }
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net loads} $groups {
    set x 0.0
    set y 0.0
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set location [list [ord::dbu_to_microns [expr {round($x / [llength $loads])}]] \
      [ord::dbu_to_microns [expr {round($y / [llength $loads])}]]]
    if {[llength $loads] == 1} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location $location \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $loads -location $location \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
    }
    utl::report "ECO skew: buffer $index on $net before [llength $loads] registers at $location um"
    incr index
  }
}
eco_skew

# WEAK GATES ON LONG WIRES
# repair_timing has no move for a gate that drives one load over a long wire when the library
# has no larger cell of its footprint: it sizes with -match_cell_footprint, sg13g2_nand3_1 is
# the only NAND3, and its buffer move takes only nets of two or more loads. In run S17's first
# round the traceback step path ended in such a stage: u_traceback/_7031_ (sg13g2_nand3_1)
# drove read_doppler[2] over 394 um of route to one register, with 1.15 ns of slew, 1.0 ns
# of delay and 0.60 ns of setup time at the register, and the round ended 0.232 ns short.
# So each gate (not a buffer, inverter or delay cell) on a path that misses the setup margin,
# whose net has one load apart from antenna diodes and whose output slew is 0.5 ns or more at
# the slow corner, gets a buffer beside it that takes the load and the net's diodes; the
# repair that follows sizes it. A round counts on from the buffers that earlier rounds added.
set ::eco_wire_slew 0.5
set ::eco_wire_paths 200
proc eco_wire_drivers {margin} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_wire_([0-9]+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }
  set first $index
  set done {}
  set stages {}
  set ends [find_timing_paths -path_delay max -group_path_count $::eco_wire_paths \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      if {$name in $done} continue
      set cell [get_full_name [get_property [$pin instance] liberty_cell]]
      if {[string match "sg13g2_buf_*" $cell] || [string match "sg13g2_inv_*" $cell]
          || [string match "sg13g2_dlygate*" $cell]} continue
      set slew [get_property $pin slew_max]
      if {$slew < $::eco_wire_slew} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || [llength [[sta::sta_to_db_net $net] getBTerms]] > 0} continue
      set loads {}
      set diodes {}
      foreach other [get_pins -of_objects $net -filter "direction == input"] {
        if {[[[sta::sta_to_db_inst [$other instance]] getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend diodes $other
        } else {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1} continue
      lappend done $name
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      lappend stages [list $name $cell $slew [concat $loads $diodes] [llength $diodes] $location]
    }
  }
  # the paths are read whole before the netlist changes
  foreach stage $stages {
    lassign $stage name cell slew pins diode_count location
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location $location -buffer_name eco_wire_$index -net_name eco_wire_net_$index
    utl::report [format "ECO wire: buffer %d after %s (%s), slew %.2f ns, one load and %d diodes,\
      at %s um" $index $name $cell $slew $diode_count $location]
    incr index
  }
  utl::report "ECO wire: [expr {$index - $first}] buffers after weak gates on long single-load wires"
}
# The resizer leaves nets that case analysis holds constant, and test_mode's 54 loads across
# the die had 3.5 ns of slew in run S3, so its case is lifted for this repair alone.
unset_case_analysis [get_ports test_mode]
set margins {}
foreach var {SLEW_MARGIN CAP_MARGIN} {
  if {[info exists ::env($var)]} {
    dict set margins $var $::env($var)
    unset ::env($var)
  }
}
set diodes [eco_detach_diodes]
# The resizer stops on nets whose pins changed since their parasitics were read (EST-0104).
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if {[eco_design_misses repair] > 0} {
  repair_design_helper
} else {
  utl::report "ECO repair: no slew, capacitance or fanout miss without the antenna diodes, repair_design not run"
}
eco_attach_diodes $diodes
# Nets whose pins changed lose their extracted parasitics: the diodes' nets get them back.
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
dict for {var value} $margins {
  set ::env($var) $value
}
set_case_analysis 0 [get_ports test_mode]
# after the last read of the extraction, so that the nets that it splits keep the estimates that
# the resizer gives them
eco_wire_drivers $setup_margin
repair_timing_helper -setup_margin $setup_margin -hold_margin $hold_margin

# MACRO DIODES
# A pin at a macro whose net the repair changed gets its own diode again (flow/macro_diodes.tcl).
macro_diodes

# LEGALISATION
# Only added and resized cells may move, so the rest are locked until the placer is done.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGE REPORT
set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.rpt w]
puts $changes "# ECO on $::env(ECO_SOURCE_ODB) (flow/eco.tcl)"
set added 0
set resized 0
set removed 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if {![dict exists $masters_before $name]} {
    puts $changes "added $name $master"
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    puts $changes "resized $name [dict get $masters_before $name] $master"
    incr resized
  }
}
set db [ord::get_db]
dict for {name master} $masters_before {
  if {[dict exists $now $name]} continue
  if {[[$db findMaster $master] getType] ne "CORE_SPACER"} {
    puts $changes "removed $name $master"
    incr removed
  }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $signatures_before $name]
      && [dict get $signatures_before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "rerouted $name"
  incr rerouted
}

# VIOLATIONS LEFT BY THE BASE ROUTE
# The base router stops at its iteration bound, and in runs S4 and S5 its last violations
# were shorts between line-buffer clock nets that it did not resolve in place over many
# iterations. Those nets lose their wires and their non-default rule (the tree builder's
# double spacing on the upper levels of each tree) and are routed again from their guides.
set drc_nets {}
set drc_file [open $::env(ECO_SOURCE_DRC)]
foreach line [split [read $drc_file] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match "net:*" $source]} {
      lappend drc_nets [string range $source 4 end]
    }
  }
}
close $drc_file
foreach name [lsort -unique $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 984 "ECO: net $name of the base route's violations is not in the database"
  }
  if {[$net isSpecial]} continue
  $net setNonDefaultRule NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "rerouted [$net getName] (routing violation in the base route)"
  incr rerouted
}
utl::report "ECO change: [llength [lsort -unique $drc_nets]] nets of the base route's violations routed again"
close $changes
utl::report "ECO change: $added instances added, $resized resized, $removed removed,\
  $rerouted nets routed again (5_4_eco_changes.rpt)"

# A round that changes no cell and no net writes its source's database as its own, routing and
# all. The session's copy would not do: global_route -end_incremental takes the wires off every
# net whose pins were disconnected and connected again, as the antenna diodes' nets are above
# (614 nets of run S15's first-round database), and the router then routes them again (S15's
# second round changed nothing and spent 29 minutes in the router and two antenna rounds).
# The figures after are then the figures before, which the step 'extract' took on the same
# database; this session's own would not be, since its diodes' nets no longer hold all their
# extracted parasitics (smp_out[22]'s hold read 0.05 ns higher on the second round's copy).
if {$added + $resized + $removed + $rerouted == 0} {
  file copy -force $::env(ECO_SOURCE_ODB) $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  file copy -force $::env(ECO_SOURCE_DRC) $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set drc_file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  utl::report "ECO change: none, so the source's database is written as this round's, with its routing"
  utl::report "ECO route: $drc_count routing violations, 0 antenna repair rounds (the source's routing)"
  set extract_log [open $::env(LOG_DIR)/5_4_eco_extract.log]
  set before [regexp -all -inline -line {^ECO before[ :].*$} [read $extract_log]]
  close $extract_log
  if {[llength $before] == 0} {
    utl::error FLW 995 "ECO: 5_4_eco_extract.log holds no figures before"
  }
  foreach line $before {
    utl::report "ECO after[string range $line 10 end]"
  }
  foreach kind {electrical setup hold} {
    file copy -force $::env(REPORTS_DIR)/5_4_eco_before_$kind.rpt \
      $::env(REPORTS_DIR)/5_4_eco_after_$kind.rpt
  }
  utl::report "ECO DONE"
  exit
}

log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTING
set drt_args ""
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The router ends where the flow's detailed route ends (DETAILED_ROUTE_END_ITERATION): run S4's
# base route held 2 to 10 violations from iteration 17 to 45 at 6 to 12 minutes an iteration, and
# an unbounded ECO route could repeat that for each antenna round.
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append drt_args " -verbose 1"
set drt_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt] $drt_args]
log_cmd detailed_route {*}$drt_args

# Rerouted long nets can break the antenna rules again. The incremental global route may end
# with congestion, and its guides would then stop the router (DRT-0352), so the repair keeps
# them usable.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -allow_congestion
  log_cmd detailed_route {*}$drt_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 983 "ECO: the design has unrouted nets"
}
set drc_count 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc_file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
}
utl::report "ECO route: $drc_count routing violations, $antenna_rounds antenna repair rounds"

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# FIGURES AFTER THE ECO
eco_extract after
eco_constraints
eco_figures after
utl::report "ECO DONE"
