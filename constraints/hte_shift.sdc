# Top constraints, scan shift

set clock_period 10000
set apb_period 10000
set scan_enable 1
source constraints/hte.sdc
