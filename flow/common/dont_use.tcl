# The floorplan step repairs timing before the flow bars any cell, and detailed
# placement never bars them, so the hooks that repair bar them first.
set_dont_use $::env(DONT_USE_CELLS)
