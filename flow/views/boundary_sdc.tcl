foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
} else {
  read_spef $::env(VIEWS_PARASITICS)
  set parasitics "parasitics from [file tail $::env(VIEWS_PARASITICS)]"
}

# CLOCK TREE
# Registers on the clock port's own net mean that the tree was never built. Their arrivals
# would still give a number, that of one unbuffered net, so the script stops here.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [dict create]
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set direct 0
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
      if {[dict exists $registers $iterm]} {
        incr direct
      }
    }
  }
  if {$direct > 0} {
    utl::error FLW 952 "$name clocks $direct registers straight from its port, so [file tail $::env(VIEWS_DB)] has no clock tree"
  }
}

# INSERTION DELAY
# The mean is the one that the port budgets count from. Minimum and maximum are taken over
# the same registers, from the measurement inside the sign-off setup's sdc.tcl, so that the
# three figures agree on which registers count and on the midpoint of early and late.
set insertion [dict create]
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  lassign [::clock_arrival::measure $name] measured pins means
  set latencies {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      lappend latencies [sta::time_sta_ui $seconds]
    }
  }
  if {![llength $latencies] || !($mean > 0.0)} {
    utl::error FLW 953 "no insertion delay measured for $name on [file tail $::env(VIEWS_DB)]"
  }
  dict set insertion $name $mean
  lappend notes [format "# %s insertion delay at %s: mean %.3f ns, min %.3f ns, max %.3f ns over %d registers" \
                   $name $::env(VIEWS_CORNER) $mean [tcl::mathfunc::min {*}$latencies] \
                   [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}

# PORT DELAYS AGAINST THE CLOCK PORTS
# write_sdc gives every port delay on a line of its own. A delay against a register clock pin
# moves by the clock's mean insertion delay: later for an input, earlier for an output.
set draft $::env(VIEWS_OUT_SDC).draft
write_sdc -no_timestamp $draft
set file [open $draft]
set text [read $file]
close $file
file delete $draft

set lines {}
set converted 0
set dropped 0
foreach command [split [string map [list "\\\n" ""] $text] \n] {
  if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
         $command -> verb direction value name options ports]} {
    if {![dict exists $insertion $name]} {
      utl::error FLW 954 "a port delay refers to $name, which has no measured insertion delay"
    }
    set shift [expr {$direction eq "input" ? [dict get $insertion $name] : -[dict get $insertion $name]}]
    lappend lines [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $verb [expr {$value + $shift}] $name $options $ports]
    incr converted
  } elseif {[regexp {get_pins|get_cells|get_nets} $command]} {
    # exceptions between registers inside the block lie within the timing model's arcs
    incr dropped
  } elseif {[string match "set_propagated_clock *" $command]} {
    # the tree sits inside the timing model, so the clocks stay as the project SDC gives them
  } else {
    lappend lines $command
  }
}
if {$converted == 0} {
  utl::error FLW 955 "[file tail $::env(VIEWS_SOURCE_SDC)] gives no port delay against a register clock pin"
}

set file [open $draft w]
puts $file "# [file tail $::env(VIEWS_SOURCE_SDC)] against the clock ports at the $::env(VIEWS_CORNER) corner, [file tail $::env(VIEWS_DB)] with $parasitics"
puts $file [join $notes \n]
puts $file "# exceptions on pins inside the block, left out: $dropped"
puts $file [join $lines \n]
close $file

# READ BACK
# The file takes its name only once it passes, so that make never finds a bad one up to date.
set file [open $draft]
set text [read $file]
close $file
foreach word {-reference_pin at_mean_arrival /opt/ get_pins get_cells get_nets} {
  if {[string first $word $text] >= 0} {
    utl::error FLW 956 "$draft still contains $word"
  }
}
file rename -force $draft $::env(VIEWS_OUT_SDC)
puts "boundary SDC: $converted port delays moved to the clock ports, inner exceptions left out: $dropped"
