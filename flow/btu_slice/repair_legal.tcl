# Setup repair again after legalization
# Global placement stops at 10% overflow and leaves some cells over the stack
# macros. Repair sizes them there, legalization then moves them up to 20 um, so
# the paths through them are mended once more from legal places.
source $::env(BTU_FLOW)/common/dont_use.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
