# Repair on the extracted wires after detailed routing, by the router's own commands
# The placement's repair works on estimated wires, and a few paths read up to 50 ps
# worse once the slice is routed and extracted (run s2).
orfs_write_db $::env(RESULTS_DIR)/5_2_route_calls.odb
source $::env(ROUTE_REPAIR_TCL)
