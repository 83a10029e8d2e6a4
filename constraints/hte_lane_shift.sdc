# Lane constraints, scan shift

set clock_period 10000
set scan_enable 1
set scan_budget 2000
source constraints/hte_lane.sdc
