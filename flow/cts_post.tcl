# Repair after the clock tree

# budgets against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE_AGAIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
