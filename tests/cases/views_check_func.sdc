# Clocks and port loads of the views check's small case, in ps and fF
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_load 4 [get_ports {sym_ready[*] ring_out_valid}]
set_load 10 [get_ports {scan_out[*]}]
