# Power grid

# supply pins of cells and memories
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 mesh, M7 twice on every M5 pitch, and M8 and M9 at their widest
# (2 um) and packed, because the full-load drop from the bumps spreads mostly in M8 and M9.
# With M7 every 21.6 um and 1.6 um straps at 8 um on M8 and M9 the drop was 11.8%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps of 0.6 um every 2.7 um, each net's twice as dense as before: with the bank memory
# clocks gated, 0.544 um straps every 5.4 um left 2.62% of drop on VDD at full load in sign-off,
# and straps of 1.2 and 1.4 um 2.28% and 2.21%, but the rules allow M7 no wider than 0.64 um
# (M7.W.2). The denser straps give 2.29% and 1.90% and keep 391,278 of M7's signal resources at
# global route, against 375,155 with 1.4 um straps.
add_pdn_stripe -grid core -layer M7 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so the cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 straps across each one reach its M4 supply bars
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
