# Split {x y item} entries into equal groups by halving along the longer side at the median.
proc bisect {entries groups} {
  if {$groups <= 1} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set lower [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $lower / $groups}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
            [bisect [lrange $sorted $cut end] [expr {$groups - $lower}]]]
}
