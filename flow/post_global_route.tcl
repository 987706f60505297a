# SECOND REPAIR ROUND
# Antenna repair comes after the flow's repair on global-route parasitics, and its diodes and
# jumpers add load and length to nets that the repair had cleared: run F7 (variant f7r) left
# 65 slew, 15 capacitance and 103 fanout misses and -0.92 ns there. One more round of repair
# on the final global routes mends them before the detailed router starts.
#
# The round follows the flow's own first round: only repair_design and the legalisation run
# inside an incremental routing session, and repair_timing runs between sessions on the
# routes' parasitics. Run S3 had repair_timing inside the session, and the router stopped
# there with GRT-0229 (an edge usage of 65535 against a limit of 2800: a usage count that went
# below zero inside the router; which net's rip-up did it was not traced).
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt

# A macro pin whose net the repairs split from its diode gets its own again
# (flow/macro_diodes.tcl), before the detailed router.
global_route -start_incremental
macro_diodes_legalised
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
estimate_parasitics -global_routing

# the state that the detailed router takes, in 5_global_route_second_repair.rpt
report_metrics 5 "global route second repair"
