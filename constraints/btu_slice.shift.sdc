# btu_slice, scan shift
set slice_period 5000
set slice_scan_enable 1
set slice_scan_budget 2300
source constraints/btu_slice.common.sdc
