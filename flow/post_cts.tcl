# TIMING REPAIR AFTER THE TREE
# Port delays count from the mean clock arrival at the port registers, which exists only once
# the tree is built. The SDC is read again here, and repair runs on what it then says.
set ::clock_tree_built 1
read_sdc $::env(TBD_FUNC_SDC)
source [file dirname [info script]]/scan_port_hold.tcl
estimate_parasitics -placement
source [file dirname [info script]]/clock_groups.tcl
source [file dirname [info script]]/sram_clocks.tcl
source [file dirname [info script]]/clock_fanout.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
