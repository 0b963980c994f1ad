# The floorplan step repairs timing before any step has barred cells
set_dont_use $::env(DONT_USE_CELLS)
