# the floorplan's first repair runs before any step sets the barred cells
set_dont_use $::env(DONT_USE_CELLS)
