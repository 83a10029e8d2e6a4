# Top scan ports

# Sort the chains by clock
# Chain 15 shifts on pclk, and every other chain on clk.
set apb_chain 15
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $apb_chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}

# Core chains
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

# APB chain
set_input_delay {*}$apb_outside -max 2000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 2000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]
