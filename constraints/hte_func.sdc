# Top constraints, functional mode

set clock_period 1000
set apb_period 10000
set scan_enable 0
set scan_mode func
source constraints/hte.sdc
