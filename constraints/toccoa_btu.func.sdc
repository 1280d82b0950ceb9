# toccoa_btu, functional mode
set block_period 847
set block_scan_enable 0
set block_scan_budget 50
source constraints/toccoa_btu.common.sdc
