# SCAN PORT HOLD
# Sign-off times the scan ports in shift against the mean clock arrival, with hold, while
# the functional SDC bounds them like asynchronous pins with no hold check. Repair reads
# the functional SDC alone, so here the ports take shift's minimum delays too, and their
# hold misses get repaired (run S2: -0.95 ns at scan_in[1], -0.62 ns at scan_out[8]).
foreach {clock number} {clk_core {0 1 2 3 4 5 6 7} clk_smp 8 clk_reg 9} {
  set inputs [get_ports [lmap index $number {string cat "scan_in\[" $index "\]"}]]
  set outputs [get_ports [lmap index $number {string cat "scan_out\[" $index "\]"}]]
  unset_path_exceptions -hold -from $inputs
  unset_path_exceptions -hold -to $outputs
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay $inputs
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay $outputs
}
