# ABLATION-HHD limits from the specification

kind = "block"
kit = "asap7"

# planned size is about 80,000 cells; this is the ceiling
cells = 160000

# 3% at 1.25 times full-load power, and static drop is linear in current
[limits]
ir_drop_pct = 2.4

# Full-load workload. The memories' power is their own Liberty's: macro_mw would be added to it,
# not put in its place, so the specification's IR estimates of 1.6 and 2.0 mW are not entered here.
[power]
workload = "test=full_load"

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings are bounded by one core period
[timing]
max_delay_ns = 0.678

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# digest links, credit returns and report stream
[[timing.port]]
name = ["dig*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.270]

# AHB-Lite, HRESETn included
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# scan and test ports in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every other port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# neighbour's drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained rate on uniformly hashed keys, from the full-load run
[[goal]]
figure = "bench_digests_per_cycle"
min = 3.8

# outline at RTL freeze, 63% utilization with two rows
[[goal]]
figure = "die_area_um2"
max = 47290
