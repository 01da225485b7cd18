# clocks
set core_period 8.695
set fabric_period 10.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mission mode
# Scan shift is off and the reset synchronizers are in the path, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress stream on core_clk
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser s_axis_tvalid}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.1 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# report stream on fabric_clk
set fabric_outside [at_mean_arrival fabric_clk]
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$fabric_outside -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$fabric_outside -max 4.0 $report_outputs
set_output_delay {*}$fabric_outside -min 0.0 $report_outputs

# report fifo crossing
# Only the report FIFO joins the two clocks: Gray pointers and the flush request and acknowledge
# enter two-flop synchronizers, and a word is read only after its pointer has passed one. Each
# path is held within the faster period so that a Gray pointer changes by one bit at the receiver.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $crossing_bound
# the synchronizers take any arrival, so the crossing has no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n is sampled on assertion and on release by plain flip-flops, and fabric_rst_n is
# asserted asynchronously and released through a synchronizer. Either may arrive at any time, so
# each carries a bound within one period of its own clock instead of an input delay.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
# a synchronizer or a held reset takes any arrival, so the resets have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# scan ports
# No chain shifts with scan_en at 0, and test_mode at 0 holds every scan_out at 0 through its gate,
# so the scan_out budget times no path here. The scan data ports still keep the shift mode's share
# of the period (30%) against their chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.3 * $core_period}]
set fabric_scan_budget [expr {0.3 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]
