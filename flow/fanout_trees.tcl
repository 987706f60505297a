# FANOUT TREES
# The scan enable reaches every flop, and each reset net of the core's regions up to about
# 1,500 of them. repair_design spends over ten minutes on a net of thousands of pins. These
# nets get buffer trees here instead: eight loads to a buffer, clustered by placement, each
# buffer at the centre of its loads.
# No wire crosses a macro row, so the loads in each pin channel of the macro field get a
# tree of their own, whose top joins the rest at a buffer beside the channel's mouth, just
# east of the field. With one tree over all loads (run F5), clusters spanned channels, their
# wires went round the field, and the scan enable reached metric bank 1 at 4 ns of slew.

source [file dirname [info script]]/cluster.tcl
source [file dirname [info script]]/field.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout 8

proc load_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

set trees {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] <= 64} continue
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] in {SCE RESET_B}} {
      lappend loads $iterm
    } else {
      incr other
    }
  }
  if {!$other && [llength $loads] > $fanout} {
    lappend trees [list $net $loads]
  }
}

set channels [field_channels [field_macros $block]]
set field_east [dict get $channels east]

# a level of buffers over a list of loads, eight to a buffer, each at its loads' centre;
# returns the buffers' inputs
proc buffer_level {block master fanout label loads} {
  set groups [bisect [lmap iterm $loads { load_entry $iterm }] \
                [expr {([llength $loads] + $fanout - 1) / $fanout}]]
  set inputs {}
  set index 0
  foreach group $groups {
    set members [lmap entry $group { lindex $entry 2 }]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
    lappend inputs [fanout_buffer $block $master "${label}_$index" $members $x $y]
    incr index
  }
  return $inputs
}

# one buffer driving the given pins from (x, y) in dbu; returns its input
proc fanout_buffer {block master name members x y} {
  set buffer [odb::dbInst_create $block $master "fanout_$name"]
  set branch [odb::dbNet_create $block "fanout_${name}_out"]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

foreach tree $trees {
  lassign $tree net loads
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]
  set groups [dict create]
  foreach iterm $loads {
    lassign [load_entry $iterm] x y
    dict lappend groups [channel_of $channels $field_east [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $iterm
  }
  set tops {}
  set depth 0
  dict for {group members} $groups {
    set level 0
    while {[llength $members] > $fanout} {
      set members [buffer_level $block $master $fanout "${label}_${group}_$level" $members]
      incr level
    }
    if {$group ne "logic"} {
      # the channel's top beside its mouth, east of the field
      lassign [dict get $channels $group] bottom top
      set members [list [fanout_buffer $block $master "${label}_${group}_mouth" $members \
        [ord::microns_to_dbu [expr {$field_east + 15.0}]] [ord::microns_to_dbu [expr {($bottom + $top) / 2.0}]]]]
      incr level
    }
    lappend tops {*}$members
    set depth [expr {max($depth, $level)}]
    utl::info FLW 962 "[$net getName]: [llength [dict get $groups $group]] loads in $group, $level levels"
  }
  set level 0
  while {[llength $tops] > $fanout} {
    set tops [buffer_level $block $master $fanout "${label}_top_$level" $tops]
    incr level
  }
  foreach iterm $tops {
    $iterm connect $net
  }
  utl::info FLW 961 "[$net getName]: buffer tree of [expr {$depth + $level}] levels or fewer"
}
