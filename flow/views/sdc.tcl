# HAND-OFF CONSTRAINTS
# The project's SDC computes its port budgets from the clock tree (at_mean_arrival, a procedure
# of the build machine's sign-off setup). Read once on the final database, they are written back
# as plain SDC with the numbers resolved, which any timer reads.
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)
source $::env(VIEWS_PLATFORM)/setRC.tcl
estimate_parasitics -placement
write_sdc -no_timestamp $::env(VIEWS_OUT_SDC)

set file [open $::env(VIEWS_OUT_SDC)]
set text [read $file]
close $file
if {[string first at_mean_arrival $text] >= 0 || [string first /opt/ $text] >= 0} {
  utl::error FLW 945 "$::env(VIEWS_OUT_SDC) still calls the build machine's procedures"
}
