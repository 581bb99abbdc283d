# HHD synthesis

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, whose first gives the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, the rest is barred in layout too
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers as written, for the RTL check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register-level gates from enables
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 24

# units stay apart in names only, for the counts by unit
set_keep_hierarchy -across $::env(SYNTH_UNITS)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for the skew between gated branches, which the layout's tree spreads over 60 to
# 110 ps. Built at the plain period, the table's estimate compare and the crossbar's length
# sums came out as ripples with no margin for it.
set_clock_uncertainty 60 [all_clocks]

# stages and hints guide the equivalence check and leave the netlist as it is
synthesize -effort medium -stages $out/stages

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

# hints on the inferred clock gates, with the stages
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
