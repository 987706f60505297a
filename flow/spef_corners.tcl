# The flow's extraction rules are nominal. Sign-off writes the same extraction with its
# capacitance scaled by 1.12 at the slow corner (maximum RC) and 0.88 at the fast one (minimum
# RC) through *C_UNIT in its SPEF, and leaves resistance and the typical corner nominal. A
# corner's copy of a nominal SPEF therefore differs from it only in that header line.
set ::c_scale [dict create slow 1.12 typ 1 fast 0.88]

proc write_corner_spef {spef corner scaled} {
  if {![dict exists $::c_scale $corner]} {
    utl::error FLW 985 "no capacitance scale for corner $corner"
  }
  set unit [exec grep -m1 -n {^\*C_UNIT} $spef]
  if {![regexp {^(\d+):\*C_UNIT 1 PF$} $unit -> line]} {
    utl::error FLW 986 "$spef does not give its capacitance in 1 PF ($unit)"
  }

  # the copy takes its name only once it is whole
  exec sed "${line}s/.*/*C_UNIT [dict get $::c_scale $corner] PF/" $spef > $scaled.draft
  file rename -force $scaled.draft $scaled
}
