# test mode
create_clock -name clk_core -period 678 [get_ports clk_core]
