# Setup repair after placement

# Size, buffer and swap threshold on failing paths before legalization; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
