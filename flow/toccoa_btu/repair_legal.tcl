# Setup repair again after legalization
# Repair buffers on wires that cross a slice first land over it, and legalization moves them
# up to half a slice away, so the worst paths are mended once more from legal places.
# The detailed placement step sets no dont-use list of its own, and without one repair
# picks the weak xp cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] release_buffers.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
