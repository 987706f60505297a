source /opt/signoff/sdc.tcl

create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 [get_ports data_in]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports data_in]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.2 [get_ports data_out]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports data_out]

# an exception on an inner pin, which the boundary SDC leaves out
set_false_path -hold -to [get_pins output_q/D]
