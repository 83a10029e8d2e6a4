# Top constraints, functional mode

set clock_period 1000
set apb_period 10000
set scan_enable 0
source constraints/hte.sdc
source constraints/hte_scan_func.sdc
