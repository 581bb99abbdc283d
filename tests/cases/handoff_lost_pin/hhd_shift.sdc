# shift mode
create_clock -name clk_core -period 10000 [get_ports clk_core]
