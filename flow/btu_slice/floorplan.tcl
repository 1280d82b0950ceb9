# Slice floorplan additions: pins, then scan flops
source $::env(BTU_FLOW)/btu_slice/pins.tcl
source $::env(BTU_FLOW)/common/scan_swap.tcl
