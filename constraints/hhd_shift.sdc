# HHD scan shift mode

# The tester drives both clock ports from one shift clock, in phase at 100 MHz, so the two
# clocks are timed together and a chain that changes domain is checked through its lockup latch.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 -waveform {0 5000} [get_ports clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# scan_en is high while shifting: every scan flop loads SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is high while shifting: the tester drives the core reset around its synchronizer
set_case_analysis 1 [get_ports test_mode]

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# every port 30% of the shift period, AHB-Lite on the fabric clock
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set core_in [get_ports {dig*_valid dig*_key* dig*_len* rpt_ready scan_en test_mode scan_in*}]
set core_out [get_ports {dig*_credit rpt_valid rpt_data* scan_out*}]
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$fabric_edge -max 3000 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 3000 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# While shifting, the tester drives the core reset around its synchronizer on its own clock, like
# every other test input, so the reset takes the same 30% budget and its paths, into the
# synchronizer's clear pins, the first flop of the assertion synchronizer and the gates that hold
# the credit and rpt_valid outputs low, are timed as clocked paths, hold and removal included.
set_input_delay {*}$core_edge -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]

# While shifting, scan_en holds every scan flop on its scan input, so the functional fabric to core
# crossings into the core's hold registers and request synchronizers capture nothing. Their hold
# would miss by up to 80 ps, since the fabric tree is the shorter, and is not checked. The chain's
# own crossing keeps its check.
set_false_path -hold -from [get_clocks clk_fabric] \
  -to [get_pins {core_config.cfg_*/D core_config.readout_*/D core_config.sync_*.first_stage*/D}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
