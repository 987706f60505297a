# tbd_func.sdc against the clock ports at the fast corner, 6_final.odb with parasitics from tbd_fast.spef
# clk insertion delay at fast: mean 0.412 ns, min 0.398 ns, max 0.431 ns over 6 registers
# exceptions on pins inside the block, left out: 0
create_clock -name clk -period 8.3330 [get_ports {clk}]
set_input_delay 3.7120 -clock [get_clocks {clk}] -max [get_ports {data_in[*] valid}]
set_input_delay 0.4120 -clock [get_clocks {clk}] -min [get_ports {data_in[*] valid}]
set_output_delay 3.7880 -clock [get_clocks {clk}] -max [get_ports {data_out[*]}]
set_output_delay -0.4120 -clock [get_clocks {clk}] -min [get_ports {data_out[*]}]
