source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives every clock port at 25 MHz while shifting.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Shift: test_mode bypasses the reset synchronizers and the core's release stages,
# test_scan_en selects every flop's scan input and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
# chains 0 to 7 on clk_core, 8 on clk_smp, 9 on clk_reg
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 18.0 $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 18.0 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out
set_input_delay {*}[at_mean_arrival clk_smp] -max 18.0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival clk_smp] -max 18.0 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}[at_mean_arrival clk_reg] -max 18.0 [get_ports {scan_in[9]}]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}[at_mean_arrival clk_reg] -max 18.0 [get_ports {scan_out[9]}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 [get_ports {scan_out[9]}]

# FUNCTIONAL PORTS AND RESETS
# The tester holds them while shifting. They are bounded like asynchronous pins to one shift
# period, with no hold check.
set held_inputs [get_ports {map_valid map_first map_restart map_data[*] rpt_ready smp_in[*] reg_req reg_write reg_addr[*] reg_wdata[*] rst_*}]
set held_outputs [get_ports {map_ready rpt_valid rpt_data[*] smp_out[*] reg_ack reg_rdata[*]}]
set_max_delay -ignore_clock_latency 40.0 -from $held_inputs
set_false_path -hold -from $held_inputs
set_max_delay -ignore_clock_latency 40.0 -to $held_outputs
set_false_path -hold -to $held_outputs

# REGISTER PORT CROSSINGS
# As in function, each path between clk_reg and clk_core is bounded by one core period, with
# no hold check. The shift paths themselves never cross.
set request_sync [get_pins u_reg_port/u_sync_request/first_stage*/D]
set acknowledge_sync [get_pins u_reg_port/u_sync_acknowledge/first_stage*/D]
set held_access [get_cells {u_reg_port/hold_write* u_reg_port/hold_address* u_reg_port/hold_data*}]
set held_read [get_cells u_reg_port/read_hold*]

# request level into the core
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync

# acknowledge level back into the register port
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# held access into the port's core-side registers
set_max_delay -ignore_clock_latency 8.333 -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# held read data into the port's output register
set_max_delay -ignore_clock_latency 8.333 -from $held_read -to [get_clocks clk_reg]
set_false_path -hold -from $held_read -to [get_clocks clk_reg]
