# Top scan ports, functional mode

# scan_en is held 0 in this mode, so no flop selects SI and a value on a chain is never captured. The chains
# run the length of the strip from the west pins and are timed at the 10 ns shift period, ten core cycles.
set_multicycle_path 10 -setup -from [get_ports scan_in*]
set_multicycle_path 9 -hold -from [get_ports scan_in*]
set_multicycle_path 10 -setup -to [get_ports scan_out*]
set_multicycle_path 9 -hold -to [get_ports scan_out*]
