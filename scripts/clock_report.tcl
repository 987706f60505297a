proc fail {text} {
    if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
        puts "CLOCK| corner $::env(CLOCK_CORNER) FAIL: $text"
    } else {
        puts "clock_report FAIL: $text"
    }
    exit 1
}

proc input {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $fallback
}

# INPUTS
# openroad hands its script no arguments, so they come from the environment.
set database [input CLOCK_DB ""]
set constraints [input CLOCK_SDC constraints/tbd_func.sdc]
set parasitics [input CLOCK_SPEF_DIR ""]
set corner [input CLOCK_CORNER ""]
set max_fanout 8

foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_reference $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $sram_reference/lib/${sram}_slow_1p08V_125C.lib]
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $sram_reference/lib/${sram}_fast_1p32V_m55C.lib]

if {$database eq ""} {
    fail "CLOCK_DB names no database"
}
foreach path [list $database $constraints {*}$liberty(slow) {*}$liberty(fast)] {
    if {![file isfile $path]} {
        fail "missing $path"
    }
}

# ONE SESSION A CORNER
# A session with both corners mixes their latencies, so each corner runs in a fresh openroad.
if {$corner eq ""} {
    set verdicts {}
    foreach corner {slow fast} {
        set ::env(CLOCK_CORNER) $corner
        set status [catch {exec openroad -no_splash -no_init -threads 4 -exit [info script] 2>@1} output]
        set lines [split [string trim $output] "\n"]
        foreach line $lines {
            if {[string match "CLOCK| *" $line]} {
                puts [string range $line 7 end]
            }
        }
        set verdict [lsearch -inline -glob $lines "CLOCK| corner $corner *"]
        if {$verdict eq ""} {
            set last [lsearch -inline -all -not -exact $lines "child process exited abnormally"]
            set verdict "CLOCK| corner $corner FAIL: the session stopped: [lindex $last end]"
            puts [string range $verdict 7 end]
        } elseif {$status != 0 && [string match "*PASS*" $verdict]} {
            set verdict "CLOCK| corner $corner FAIL: openroad exited with an error"
        }
        lappend verdicts [string range $verdict 14 end]
    }
    unset ::env(CLOCK_CORNER)
    set failed [lsearch -all -inline -glob $verdicts "* FAIL: *"]
    if {[llength $failed]} {
        fail [join $failed "; "]
    }
    puts "clock_report PASS: slow and fast, every SRAM clock no later than its read register,\
clock nets within a fanout of $max_fanout"
    exit 0
}

if {![info exists liberty($corner)]} {
    fail "unknown corner $corner"
}

# DESIGN
foreach path $liberty($corner) {
    read_liberty $path
}
if {[string match "*.def" $database]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_reference/lef/$sram.lef
    read_def $database
} else {
    read_db $database
}
set ::clock_tree_built 1
read_sdc $constraints
if {$parasitics ne ""} {
    # signoff names its files by corner, such as slow_1p08V_125C.spef
    set spef [glob -nocomplain -directory $parasitics ${corner}.spef ${corner}_*.spef]
    if {[llength $spef] != 1} {
        fail "no single $corner SPEF in $parasitics ([llength $spef] found)"
    }
    # signoff writes a flat layout's SPEF with another divider, since a slash is part of a name there
    set divider [lindex [exec grep -m1 {^\*DIVIDER} [lindex $spef 0]] 1]
    sta::set_path_divider $divider
    read_spef [lindex $spef 0]
    sta::set_path_divider /
    set parasitics_source [file tail [lindex $spef 0]]
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics_source "placement estimate"
}
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] == 0} {
    fail "$constraints defines no clock"
}

# INSERTION DELAY AND SKEW
# Latency is the late arrival of the rising clock edge at each register and macro clock pin.
set problems {}
set sinks_seen 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if {[llength $pins] == 0} {
        lappend problems "$name reaches no register"
        continue
    }
    set latencies {}
    set macros 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend problems "[get_full_name $pin] has no arrival of $name"
            continue
        }
        lappend latencies $arrival
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            incr macros
        }
    }
    incr sinks_seen [llength $latencies]
    if {[llength $latencies] == 0} {
        continue
    }
    set sorted [lsort -real $latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "CLOCK| %-4s %-9s %6d sinks (%d macro)  latency min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
              $corner $name [llength $latencies] $macros $low $mean $high [expr {$high - $low}]]
}
if {$sinks_seen == 0} {
    fail "no clock reaches a register ([join $problems {; }])"
}

# SRAM CLOCK AGAINST ITS READ REGISTER
# Each analysis compares like with like: late arrivals with late, early with early.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
}
set macros_checked 0
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set macro [$instance getName]
    if {![regexp {^(.*u_sram)[./]} $macro -> wrapper]} {
        lappend problems "$macro sits in no u_sram wrapper"
        continue
    }
    set registers {}
    foreach stem {rdata_q read_done} {
        foreach other [dict keys $clock_pin_of] {
            set other_name [$other getName]
            set inner [string range $other_name [string length $wrapper]+1 end]
            if {[string range $other_name 0 [string length $wrapper]] in [list "$wrapper." "$wrapper/"]
                && [string match "$stem*" $inner]} {
                lappend registers [dict get $clock_pin_of $other]
            }
        }
        if {[llength $registers]} {
            break
        }
    }
    if {[llength $registers] == 0} {
        lappend problems "no read-data register found in $wrapper"
        continue
    }
    if {![dict exists $clock_pin_of $instance]} {
        lappend problems "$macro is clocked by no clock"
        continue
    }
    set clock_pin [dict get $clock_pin_of $instance]
    foreach analysis {max min} {
        set macro_arrival [get_property $clock_pin arrival_${analysis}_rise]
        set earliest ""
        foreach pin $registers {
            set arrival [get_property $pin arrival_${analysis}_rise]
            if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
                set earliest_pin [get_full_name $pin]
            }
        }
        if {![string is double -strict $macro_arrival] || $earliest eq ""} {
            lappend problems "$macro or its registers have no clock arrival"
            continue
        }
        if {$macro_arrival > $earliest} {
            lappend problems [format "%s arrives %.3f ns after %s (%s)" [get_full_name $clock_pin] \
                                  [expr {$macro_arrival - $earliest}] $earliest_pin $analysis]
        }
        if {$analysis eq "max"} {
            puts [format "CLOCK| %-4s %s %.3f ns, earliest read register %.3f ns (%s)" $corner \
                      [get_full_name $clock_pin] $macro_arrival $earliest $earliest_pin]
        }
    }
    incr macros_checked
}

# CLOCK NET FANOUT
# The timer's clock network, through buffers and clock gates. Antenna diodes are not counted,
# as in the Liberty fanout check.
set nets_checked 0
foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
        incr nets_checked
        set fanout 0
        foreach terminal [$net getITerms] {
            if {[$terminal isInputSignal] && [[[$terminal getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr fanout
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr fanout
            }
        }
        if {$fanout > $max_fanout} {
            lappend problems "clock net [$net getName] drives $fanout loads, above $max_fanout"
        }
    }
}
if {$nets_checked == 0} {
    lappend problems "the timer found no clock net"
}

# VERDICT
puts "CLOCK| $corner parasitics: $parasitics_source"
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "CLOCK| $corner $problem"
    }
    fail "[lindex $problems 0] ([llength $problems] in all)"
}
if {$macros_checked == 0} {
    fail "no SRAM macro found at the $corner corner"
}
puts "CLOCK| corner $corner PASS: $macros_checked SRAM clocks, $nets_checked clock nets"
exit 0
