# Top constraints

# Core and APB clocks
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Hold scan_en at the mode's value, 0 in func and 1 in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# Port drive and load
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Requests and results
set request_inputs [get_ports {req*_valid req*_vrf* req*_ipv6 req*_key*}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set result_outputs [get_ports {req*_ready res*}]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Replies and solicitations
set reply_inputs [get_ports {rpl_valid rpl_vrf* rpl_ipv6 rpl_key* rpl_nh*}]
set_input_delay {*}$core_outside -max 550 $reply_inputs
set_input_delay {*}$core_outside -min 0 $reply_inputs
set_output_delay {*}$core_outside -max 550 [get_ports rpl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rpl_ready]
set_input_delay {*}$core_outside -max 500 [get_ports sol_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sol_ready]
set solicit_outputs [get_ports {sol_valid sol_vrf* sol_ipv6 sol_key*}]
set_output_delay {*}$core_outside -max 500 $solicit_outputs
set_output_delay {*}$core_outside -min 0 $solicit_outputs

# Releases
set_output_delay {*}$core_outside -max 450 [get_ports rel_*]
set_output_delay {*}$core_outside -min 0 [get_ports rel_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
source constraints/hte_scan.sdc

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# rst_n and presetn are asynchronous at the pins and enter two-flop synchronizers at the west end.
# Bound the wire to the first stage to one core period and leave out its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossing
# The APB slave hands requests to the core by a four-phase handshake through synchronizers, with the data
# held stable until the acknowledge returns, so the data is read two or more receiving cycles after it settles.
# Bound every crossing path to one core period and leave out its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
