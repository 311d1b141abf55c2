create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_load -pin_load 4.0000 [get_ports {mismatch}]
set_load -pin_load 4.0000 [get_ports {ring_out_valid}]
set_load -pin_load 4.0000 [get_ports {mismatch}]
