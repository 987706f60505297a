source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_smp -period 10.0 [get_ports clk_smp]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.20 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# test_mode is 0 in function; it only switches the reset synchronizers and the core's
# release stages to bypass.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# MAP INPUT
set map_inputs [get_ports {map_valid map_first map_restart map_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 $map_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $map_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.3 [get_ports map_ready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports map_ready]

# REPORTS
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.2 [get_ports rpt_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rpt_ready]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.2 $report_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $report_outputs

# SAMPLE BUS
set_input_delay {*}[at_mean_arrival clk_smp] -max 4.5 [get_ports {smp_in[*]}]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports {smp_in[*]}]
set_output_delay {*}[at_mean_arrival clk_smp] -max 4.5 [get_ports {smp_out[*]}]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 [get_ports {smp_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival clk_reg] -max 18.0 $register_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0.0 $register_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 18.0 $register_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $register_outputs

# RESETS
# Each reset is asserted asynchronously and released through its domain's reset synchronizer,
# and rst_core_n also clears the core's release stages directly. The bound keeps the
# assertion within one period of the domain, with no hold check.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# SCAN
# The scan enable and the scan ports stay at rest in function and change only under the
# tester, which runs every clock at the shift rate (25 MHz, the shift mode's 40 ns period)
# whenever they move: the enable settles between the last shift and the capture pulse, and
# the scan data between shift edges. They are therefore bounded like asynchronous pins to
# one shift period, with no hold check; a core period would make the enable's tree, which
# reaches every flop of the block, meet a limit that no use of the block asks of it.
# test_scan_en is left free rather than held at 0, so that the flow also repairs hold on the
# shift paths. The shift paths themselves are timed in the shift mode.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {test_scan_en scan_in[*]}]
set_false_path -hold -from [get_ports {test_scan_en scan_in[*]}]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# REGISTER PORT CROSSINGS
# The request and acknowledge levels cross through two-flop synchronizers. The held write
# flag, address and data, and the held read data, are used only after the synchronized level
# has moved, so each crossing path is bounded by one core period, with no hold check.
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

# held access into the port's core-side registers, taken when the synchronized request rises
set_max_delay -ignore_clock_latency 8.333 -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# held read data into the port's output register, loaded after the synchronized acknowledge
set_max_delay -ignore_clock_latency 8.333 -from $held_read -to [get_clocks clk_reg]
set_false_path -hold -from $held_read -to [get_clocks clk_reg]
