source [file join [file dirname [info script]] .. spef_corners.tcl]
write_corner_spef $::env(VIEWS_SPEF) $::env(VIEWS_CORNER) $::env(VIEWS_CORNER_SPEF)
