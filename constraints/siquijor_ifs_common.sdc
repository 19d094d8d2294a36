if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views have a typical corner only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
# Late side of the same SRAM derate.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# REFERENCE STREAM (north, clk)
set ref_inputs [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser}]
set_input_delay {*}$core_outside -max 455 $ref_inputs
set_input_delay {*}$core_outside -min 0 $ref_inputs
set_output_delay {*}$core_outside -max 455 [get_ports ref_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ref_tready]

# SOURCE, MASK AND COMMAND (west, clk)
set west_inputs [get_ports {src_tvalid src_tdata[*] src_tlast mask_tvalid mask_tdata[*] mask_tlast mask_tdest[*] cmd_valid cmd_data[*]}]
set west_outputs [get_ports {src_tready mask_tready cmd_ready}]
set_input_delay {*}$core_outside -max 375 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 375 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# RESULT (east, clk)
set_input_delay {*}$core_outside -max 333 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 333 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# RING (south, ring_clk)
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# rst_n is asserted asynchronously into ifs_reset_sync. Its assertion must
# reach every synchronizer within one core period.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
# Hold has no meaning for an asynchronous assertion of rst_n.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously into the ring's ifs_reset_sync. Its
# assertion must reach every synchronizer within one ring period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
# Hold has no meaning for an asynchronous assertion of ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Lambda and the enables are held behind a toggle that crosses through two
# ifs_sync flops. One core period keeps the held data ahead of the toggle.
set_max_delay -ignore_clock_latency 833 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status and the acknowledge toggle cross back the same way.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
