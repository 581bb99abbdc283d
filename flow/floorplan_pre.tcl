# Floorplan settings

# The floorplan's first timing repair runs before any stage bars cells, so bar them here too.
set_dont_use $::env(DONT_USE_CELLS)
