source $::env(SCRIPTS_DIR)/synth.tcl

# SCAN FLOPS
# Every flop becomes its scan twin here, scan inputs tied low, and keeps its name. OpenROAD's
# scan_replace recreates the flops instead, which drops them from the SDC's exceptions.
techmap -map $::env(PROJECT_ROOT)/flow/scan_flops.v
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
