# HHD functional mode

# core clock
create_clock -name clk_core -period 678 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# scan_en is low in functional mode: every scan flop loads D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode: the core reset comes through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# digest links
set digest_in [get_ports {dig*_valid dig*_key* dig*_len*}]
set_input_delay {*}$core_edge -max 340 $digest_in
set_input_delay {*}$core_edge -min 0 $digest_in
set credit_out [get_ports dig*_credit]
set_output_delay {*}$core_edge -max 270 $credit_out
set_output_delay {*}$core_edge -min 0 $credit_out

# report stream
set_input_delay {*}$core_edge -max 340 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_edge -max 270 $report_out
set_output_delay {*}$core_edge -min 0 $report_out

# AHB-Lite, HRESETn included
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set_input_delay {*}$fabric_edge -max 900 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_edge -max 900 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# scan and test, 30% of the core period
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -max 203.4 $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max 203.4 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# The core reset is asynchronous. One core period bounds it into the synchronizer's clear pins
# and, through that clear, into the first flop of the assertion synchronizer and the gates that
# hold the credit and rpt_valid outputs low.
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_core_n]
# The same bound into the outputs, named for them, so that constraints whose output budgets count
# from the clock port can take the clock's insertion delay off it too.
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_core_n] -to $credit_out
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_core_n] -to $report_out
# The core reset needs no hold check: the synchronizer releases it three core edges late, and the
# assertion synchronizer sees it held for at least 16 core cycles.
set_false_path -hold -from [get_ports rst_core_n]

# Core to fabric crossings pass a two-flop synchronizer or a hold register sampled after one, so
# one core period bounds them. The scan chain's crossing, through its lockup latch, carries nothing
# while scan_en is low.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Core to fabric crossings are sampled only once stable, and the chain's crossing is idle, so they
# need no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Fabric to core crossings pass a two-flop synchronizer or a hold register sampled after one, so
# one core period bounds them. The chain's crossing carries nothing while scan_en is low.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Fabric to core crossings are sampled only once stable, and the chain's crossing is idle, so they
# need no hold check.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
