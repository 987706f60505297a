# GLOBAL ROUTE START
# The routing capacity of flow/pre_global_route.tcl, which the ECO stage reads too, then the
# antenna diodes at the macros' pins (flow/macro_diodes.tcl), placed before the first route.
source [file join [file dirname [info script]] pre_global_route.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes_legalised
