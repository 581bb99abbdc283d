create_clock -name clk -period 678 [get_ports clk]
