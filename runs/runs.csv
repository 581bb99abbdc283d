run,commit,stage,rows,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis_4rows,fb522ea,synthesis,4,162012,,,,,,36735,first_synthesis.rst
first_synthesis_2rows,3ff1e50,synthesis,2,99097,,,,,,23580,first_synthesis.rst
first_placement,9d63196,placement,2,112571,-27.9,-495.4,,,,46795,first_placement.rst
clock_tree_straight_trunk,c84861b,cts,2,,-64.6,-12222.5,-79.3,,,,clock_tree.rst
clock_tree_t_trunk,c84861b,cts,2,,-36.4,-4599.9,2.3,,,,clock_tree.rst
first_route_free_placement,c84861b,route,2,,-14.9,,,270,1525,29634,first_route.rst
first_route_regions,c84861b,route,2,,1.2,0.0,10.0,227,7,29654,first_route.rst
first_signoff,c84861b,signoff,2,,-16.7,-294.1,-4.0,227,7,29654,first_signoff.rst
regrid_route_eco,f21fffe,eco,2,,-34.7,,-39.1,340,37,29735,first_signoff.rst
pairs_on_tracks_regrid,c9359d2,eco,2,,-54.3,,-37.8,259,1,29963,first_signoff.rst
repaired_layout_slack,c9359d2,eco,2,,-20.6,-1021,met,259,1,,repaired_layout_slack.rst
port_clock_tree,559f8bb,cts,2,,0.1,0.0,10.0,,,,port_clock.rst
port_clock_eco,559f8bb,eco,2,,6.1,0.0,9.5,281,0,29733,port_clock.rst
port_clock_signoff_timing,559f8bb,signoff,2,,10.6,0.0,9.5,281,0,29733,port_clock.rst
rebuild_signoff_first,10a819d,signoff,2,,-83.4,-6616,,,,,full_signoff.rst
rebuild_signoff_second,e8fd719,signoff,2,99894,10.6,0.0,9.5,281,0,29561,full_signoff.rst
bench_mutants_before,6be35c5,verification,2,,,,,,,,verification_gaps.rst
bench_mutants_after,2fd8def,verification,2,,,,,,,,verification_gaps.rst
one_pipe_lane_gates,fbb4508,signoff,2,97681,0.5,0.0,8.9,,,,one_pipe_power.rst
ir_baseline_liberty_memories,6be35c5,signoff,2,,,,,,,,ir_drop.rst
flow_timing_c9359d2_spef,c9359d2,eco,2,,-19.1,,5.4,259,1,,flow_timing.rst
flow_timing_eco,ece07b7,eco,2,,6.6,0.0,9.5,281,0,29740,flow_timing.rst
flow_timing_signoff,ece07b7,signoff,2,,7.5,,9.2,281,0,29740,flow_timing.rst
shift_constraints_signoff,002edbf,signoff,2,,547.5,,9.2,281,0,29740,shift_constraints.rst
own_checks_sram_final_netlist,357ce81,checks,2,,,,,,,,own_checks.rst
own_checks_signoff_faults,5f6f388,signoff,2,,,,,,,,own_checks.rst
ci_side_by_side_58min,97df316,ci,2,,21.5,,-32.1,281,0,,own_checks.rst
equivalence_hierarchy,6be35c5,equivalence,2,99908,,,,,,23760,equivalence.rst
ir_gated_icgx1_route,89a2117,route,2,99737,-92.5,,,,273,,ir_drop.rst
ir_gated_icgx4_grid_route,fdbcb71,route,2,99737,-10.4,-36.7,,317,261,,ir_drop.rst
integration_lanes_timing,264ed23,eco,2,,2.0,,9.0,,,,integration.rst
integration_all_memory_gates,f4ded77,route,2,,-173.1,,,,364,,integration.rst
integration_bank_memory_gates,8d5f54d,eco,2,,-87.4,,5.1,,,,integration.rst
integration_row_counts,9da40d6,eco,2,,-22.5,,6.8,,,,integration.rst
integration_release,8e331eb,eco,2,,5.8,0.0,7.5,,,,integration.rst
release_1_0,9b193b1,signoff,2,97729,7.5,0.0,6.5,,0,47286,release_1_0.rst
ir_bank_gates_m7_0544,9659707,signoff-ir,2,,5.8,0.0,9.7,,0,47286,ir_drop.rst
ir_bank_gates_m7_1600,82f1244,signoff-ir,2,,-15.8,-114.6,8.9,,0,47286,ir_drop.rst
ir_bank_gates_m7_vdd_1600,f4e2d89,eco,2,,-111.6,-3531.6,9.2,,0,47286,ir_drop.rst
ir_bank_gates_m7_1200,f4e2d89,signoff-ir,2,,6.2,0.0,9.1,,0,47286,ir_drop.rst
ir_bank_gates_m7_1400,f4e2d89,signoff-ir,2,,5.4,0.0,9.1,,0,47286,ir_drop.rst
release_1_1,e6aaa3c,signoff,2,97736,13.3,0.0,8.6,,0,47286,release_1_1.rst
ir_m7_0600_every_2700,47ab9ed,signoff-ir-drc,2,,-1.2,-1.3,9.1,,0,47286,ir_drop.rst
m7_0600_setup_margin_10,437a9d6,eco,2,,-94.7,,7.6,,,47286,port_clock.rst
m7_0600_margin_hang_first,437a9d6,eco,2,,-8.6,,9.2,,0,47286,port_clock.rst
m7_0600_hang_routed_trial,437a9d6,eco,2,,0.8,0.0,9.1,,,47286,port_clock.rst
m7_0600_hang_after_tree,6fb17cb,eco,2,,0.2,0.0,7.9,,0,47286,port_clock.rst
release_1_2_old_views,66b9ac6,signoff,2,97736,5.9,0.0,7.4,,0,47286,release_1_2.rst
release_1_2,171ca23,signoff,2,97736,5.9,0.0,7.4,,0,47286,release_1_2.rst
scan_enable_split_trial,171ca23,eco,2,,-41.7,,7.0,,,47286,release_1_2.rst
admission_lanes_first_form,eab6858,eco,2,,-10.9,,9.0,553,0,47286,admission_closure.rst
admission_lanes_ranks,eab6858,route,2,,,,,404,623,47286,admission_closure.rst
admission_lanes_seam,61aa935,eco,2,,-46.4,,9.2,387,0,47286,admission_closure.rst
conflict_flag,cb5fdb4,eco,2,,-9.1,,5.7,,,47286,admission_closure.rst
compare_trees,f80e3f1,eco,2,,-24.3,,3.1,,,47286,admission_closure.rst
synthesis_margin_60,3e17220,route,2,98595,,,,432,208,47286,admission_closure.rst
synthesis_margin_90,3e17220,route,2,,,,,485,298,47286,admission_closure.rst
pin_strip_blockage,6ca7342,place,2,,,,,,,47286,admission_closure.rst
pin_strip_margin_60,6ca7342,eco,2,98595,5.3,0.0,4.9,950,0,47286,admission_closure.rst
pin_strip_margin_90,6ca7342,eco,2,,-24.0,,2.0,761,,47286,admission_closure.rst
pin_strip_margin_0,6ca7342,eco,2,,-108.8,,0.8,692,,47286,admission_closure.rst
release_1_3,11c39e8,signoff,2,98581,13.0,0.0,3.9,950,0,47286,release_1_3.rst
release_1_4,861563b,signoff,2,98581,15.7,0.0,8.6,797,0,47286,spare_cells.rst
release_1_4_eco1,861563b,signoff,2,97921,15.7,0.0,8.6,,0,47286,eco1.rst
release_1_4_e553de6,e553de6,signoff,2,98581,15.7,0.0,8.6,797,0,47286,release_1_4.rst
release_1_4_eco1_e553de6,e553de6,signoff,2,97921,15.7,0.0,8.6,,0,47286,release_1_4.rst
release_1_5,6af2aa9,signoff,2,,17.1,0.0,9.4,200,0,47286,release_1_5.rst
release_1_5_f100771,f100771,signoff,2,99141,10.3,0.0,-10.5,175,0,47286,release_1_5.rst
release_1_5_9308f5b,9308f5b,signoff,2,99141,10.3,0.0,9.3,175,0,47286,release_1_5.rst
release_1_5_be36385,be36385,signoff,2,99141,10.3,0.0,9.3,175,0,47286,release_1_5.rst
