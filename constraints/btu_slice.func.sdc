# btu_slice, functional mode
set slice_period 847
set slice_scan_enable 0
set slice_scan_budget 350
source constraints/btu_slice.common.sdc
