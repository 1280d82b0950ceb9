# Slice floorplan additions: repair settings, pins, then scan flops
source $::env(SIGNOFF_PARTS_TCL)
source $::env(BTU_FLOW)/btu_slice/pins.tcl
source $::env(BTU_FLOW)/common/scan_swap.tcl
