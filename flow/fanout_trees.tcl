# FANOUT TREES
# The scan enable and the reset nets each reach thousands of pins, and repair_design spends
# over ten minutes on a net of that size. They get buffer trees here instead: eight loads to a
# buffer, clustered by placement, each buffer at the centre of its loads.

source [file dirname [info script]]/cluster.tcl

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

foreach tree $trees {
  lassign $tree net loads
  set label [string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]
  set level 0
  while {[llength $loads] > $fanout} {
    set groups [bisect [lmap iterm $loads { load_entry $iterm }] \
                  [expr {([llength $loads] + $fanout - 1) / $fanout}]]
    set inputs {}
    set index 0
    foreach group $groups {
      set members [lmap entry $group { lindex $entry 2 }]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
      set buffer [odb::dbInst_create $block $master "fanout_${label}_${level}_$index"]
      set branch [odb::dbNet_create $block "fanout_${label}_${level}_${index}_out"]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  utl::info FLW 961 "[$net getName]: buffer tree of $level levels"
}
