read_db $::env(VIEWS_DB)

# The platform's rules hold one process corner (model 0).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)

# write_spef only logs a note when there is nothing to write
file delete -force $::env(VIEWS_SPEF)
write_spef $::env(VIEWS_SPEF)
if {![file exists $::env(VIEWS_SPEF)] || [file size $::env(VIEWS_SPEF)] == 0} {
  utl::error FLW 951 "no parasitics extracted from $::env(VIEWS_DB)"
}
