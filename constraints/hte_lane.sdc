# Lane constraints

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en at the mode's value, 0 in func and 1 in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# Port drive and load
# The views of the placed lane leave the driver out, because the timing model would count it into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests and results
set request_inputs [get_ports {req_valid req_vrf* req_ipv6 req_key*}]
# The top's request ports give 400 ps from the top's mean clock arrival, but the top's long clock paths carry
# its on-chip variation: on top-route-n the top read the lane's request pins 43.6 ps harsher than the lane did
# at 450 ps (req4_key[22] -16.7 ps against +26.9 ps in the lane, lane-route-q). The lane takes 500 ps.
set_input_delay {*}$outside -max 500 $request_inputs
# The top's request ports stand right over these pins with no cell between, so the top can't pad their
# hold. The lane takes data up to 45 ps ahead of its mean clock arrival: the spread between the lanes and
# the top's registers at FF after the top's routing (-18 ps into lane 4 on top-route-e), and the flat
# timing of the whole design, which read these paths 7.2 ps worse than the top's sign-off through the
# lane's views and missed hold by 5.4 ps with the lane taking 30 ps (req3_key[69] into lane 3, whose clock
# pin is the latest, on top-eco-b).
set_input_delay {*}$outside -min -45 $request_inputs
set result_outputs [get_ports {req_ready res_*}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Band stations
set band_inputs [get_ports {rst_n wr_valid wr_op* wr_way wr_bucket* wr_word* wr_half wr_vrf* wr_ipv6 wr_key* wr_nh* gl_grant scan_en}]
set_input_delay {*}$outside -max 300 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set band_outputs [get_ports {wr_done gl_valid gl_kind* gl_vrf* gl_ipv6 gl_key* stat_*}]
set_output_delay {*}$outside -max 300 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so it is derated by twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
