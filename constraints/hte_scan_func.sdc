# Top scan ports, functional mode

# These paths are proved false for function by the top's equivalence check with scan_en held at 0 (make
# eqcheck-top), in which the RTL leaves scan_in unread and ties scan_out low, so no register or functional
# output depends on scan_in and scan_out carries no function in this mode. The Host table engine interface
# (section Scan) defines scan_out only in shift mode. The lanes' own chains are covered in the same way by
# make eqcheck-lane. The chains run the length of the strip from the west pins and are timed at the 10 ns
# shift period, ten core cycles.
set_multicycle_path 10 -setup -from [get_ports scan_in*]
set_multicycle_path 9 -hold -from [get_ports scan_in*]
set_multicycle_path 10 -setup -to [get_ports scan_out*]
set_multicycle_path 9 -hold -to [get_ports scan_out*]
