# Lane constraints, functional mode

set clock_period 1000
set scan_enable 0
set scan_budget 300
source constraints/hte_lane.sdc
