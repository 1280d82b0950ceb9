# toccoa_btu, scan shift
set block_period 5000
set block_scan_enable 1
set block_scan_budget 2000
source constraints/toccoa_btu.common.sdc
