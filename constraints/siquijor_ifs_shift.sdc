set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# TEST CONTROLS
# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode lets rst_n and ring_rst_n drive the resets directly.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] siquijor_ifs_common.sdc]

# SCAN PORTS
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]
