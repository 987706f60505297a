# CLOCK TRUNKS (before the tree)
# No wire crosses a macro row (flow/floorplan.tcl), but the tree builder judges straight lines:
# in run F4 it clustered sinks of different pin channels under one buffer, and the routes
# went round the field's east end, so the trunk into metric bank 1 arrived 3 ns late and the
# SRAM clocks there after their read-data registers. Here each clock's sinks are split by
# where they stand: one group for each pin channel of the macro field, one for the rest.
# Each group gets a tap buffer of its own (in a channel, at the channel's east end), the
# channel taps hang on a placed trunk that runs up the field's east edge, and the tree
# builder then builds one tree below each tap alone (clock_tree_synthesis -clk_nets).
# A clock whose sinks stand outside the channels keeps its port net as its only root.

source [file dirname [info script]]/field.tcl

set block [ord::get_db_block]
set macros [field_macros $block]
set channels [field_channels $macros]
set field_east [dict get $channels east]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
if {$buffer eq "NULL"} {
  utl::error FLW 940 "sg13g2_buf_16 is missing"
}
# largest distance between trunk buffers, in um
set trunk_step 250.0

proc iterm_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
}

# Nets behind clock gates get a tree only when they are named too; the gates stay in the
# group where they stand, and a gate whose registers stand in another group is reported.
proc gated_nets {net channels field_east} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    lassign [iterm_xy $iterm] x y
    set group [channel_of $channels $field_east $x $y]
    foreach load [$gated getITerms] {
      if {![$load isInputSignal]} continue
      lassign [iterm_xy $load] lx ly
      if {[channel_of $channels $field_east $lx $ly] ne $group} {
        utl::warn FLW 948 "[$inst getName] in $group gates [$load getName] in another group"
      }
    }
    lappend found [$gated getName] {*}[gated_nets $gated $channels $field_east]
  }
  return $found
}

proc trunk_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "could not create $name"
  }
  set width [$master getWidth]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# buffers from (x0, y0) to (x1, y1), vertical leg first, at most trunk_step apart; returns
# the net at the far end
proc trunk_leg {block master prefix count_var input x0 y0 x1 y1 step} {
  upvar $count_var count
  set net $input
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_buffer $block $master "${prefix}_[incr count]" $x $y $net]
  }
  return $net
}

set clock_nets {}
set clock_index 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set term [$block findBTerm [get_full_name $port]]
  set root [$term getNet]
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set port_y [expr {$core_bottom + 5.0}]

  set groups [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_xy $iterm] x y
    if {[string match u_sample_east/* [[$iterm getInst] getName]]} {
      dict lappend groups sample_east $iterm
    } else {
      dict lappend groups [channel_of $channels $field_east $x $y] $iterm
    }
  }
  set channel_groups [lsearch -all -inline -not [dict keys $groups] logic]
  set channel_groups [lsearch -all -inline -not $channel_groups sample_east]
  if {![llength $channel_groups]} {
    utl::info FLW 942 "$clock_name: [llength [$root getITerms]] pins outside the pin channels, one tree from the port"
    lappend clock_nets [$root getName] {*}[gated_nets $root $channels $field_east]
    incr clock_index
    continue
  }

  # the trunk joins the field's edge midway between the channels it feeds, then runs north
  # and south along it, one buffer at each channel's mouth
  set spine_x [expr {$field_east + 40.0 + 15.0 * $clock_index}]
  set centres {}
  foreach name $channel_groups {
    lassign [dict get $channels $name] bottom top
    lappend centres [list $name [expr {($bottom + $top) / 2.0}]]
  }
  set centres [lsort -real -index 1 $centres]
  set join_y [expr {([lindex $centres 0 1] + [lindex $centres end 1]) / 2.0}]
  set count 0
  set prefix "clktrunk_$clock_name"
  set join [trunk_leg $block $buffer $prefix count $root $port_x $port_y $spine_x $join_y $trunk_step]

  set taps {}
  foreach direction {north south} {
    set net $join
    set y $join_y
    set list [expr {$direction eq "north" ? $centres : [lreverse $centres]}]
    foreach entry $list {
      lassign $entry name centre
      if {($direction eq "north" && $centre < $join_y) || ($direction eq "south" && $centre >= $join_y)} continue
      if {abs($centre - $y) > 1.0} {
        set net [trunk_leg $block $buffer $prefix count $net $spine_x $y $spine_x $centre $trunk_step]
        set y $centre
      }
      # the tap stands in the channel, at its east end
      set tap [trunk_buffer $block $buffer "clktap_${clock_name}_$name" [expr {$field_east - 20.0}] $centre $net]
      dict set taps $name $tap
    }
  }

  # The east sample register stands 1.2 mm from the port against the east edge. On the
  # port's tap (run F5) the tree builder split it off onto a cloned buffer that got no tree,
  # so it has a tap of its own at its centre, fed by a trunk leg from the port.
  if {[dict exists $groups sample_east]} {
    set sum_x 0.0
    set sum_y 0.0
    set iterms [dict get $groups sample_east]
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    set leg [trunk_leg $block $buffer $prefix count $root $port_x $port_y $centre_x [expr {$centre_y - 20.0}] $trunk_step]
    dict set taps sample_east [trunk_buffer $block $buffer "clktap_${clock_name}_sample_east" $centre_x $centre_y $leg]
  }

  # the rest of the clock's sinks hang on a tap beside the port
  set logic_tap ""
  if {[dict exists $groups logic]} {
    set logic_tap [trunk_buffer $block $buffer "clktap_${clock_name}_logic" $port_x [expr {$port_y + 10.0}] $root]
    dict set taps logic $logic_tap
  }

  dict for {name iterms} $groups {
    set tap [dict get $taps $name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap
    }
    set gated [gated_nets $tap $channels $field_east]
    lappend clock_nets [$tap getName] {*}$gated
    utl::info FLW 943 [format "%s: %d pins on tap %s, %d gated nets" $clock_name [llength $iterms] \
      [$tap getName] [llength $gated]]
  }
  utl::info FLW 944 "$clock_name: $count trunk buffers to [llength $channel_groups] channel taps"
  incr clock_index
}
global_connect

# the tree builder builds one tree below each of these nets and leaves the trunks alone
# (-clk_nets takes one string of names, which keep their escaped brackets).
# No non-default rule: by default the tree builder gives the upper half of each tree's levels
# double spacing, 380 of the 5,549 clock nets in run S5, 320 of them in the line buffer's 40
# gated trees. The base routes of S4 and S5 each ended their iterations on a short between two
# such line-buffer clock nets, which five antenna rounds in S5 (each to the iteration bound)
# did not clear. Sign-off checks clock slew, not crosstalk, and the clock nets are short.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none]
utl::info FLW 945 "[llength $clock_nets] clock tree roots"
