# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 1667 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# mode
# scan shift is off in the functional mode. the shift mode holds the same
# port at 1, so the enable takes no single value across the modes
set_case_analysis 0 [get_ports scan_enable]

# environment
# every input is driven by a BUFx4, a mid-size repeater of the kind the top
# level places beside the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# every output sees 4 fF, one BUFx4 input (0.55 fF) and about 20 um of
# top-level wire
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so their delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# lookup ports and segment invalidation, west
set west_inputs [get_ports {lookup0_req_valid lookup0_req_data[*] lookup1_req_valid lookup1_req_data[*] segment_inval_valid segment_inval_data[*]}]
set west_outputs [get_ports {lookup0_req_ready lookup0_rsp_valid lookup0_rsp_data[*] lookup1_req_ready lookup1_rsp_valid lookup1_rsp_data[*] segment_inval_ready segment_inval_done}]
set_input_delay {*}$core_outside -max 470 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 470 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# table walker, north
set walker_inputs [get_ports {walk_fill_valid walk_fill_data[*] walk_miss_ready}]
set walker_outputs [get_ports {walk_fill_ready walk_miss_valid walk_miss_data[*]}]
set_input_delay {*}$core_outside -max 530 $walker_inputs
set_input_delay {*}$core_outside -min 0 $walker_inputs
set_output_delay {*}$core_outside -max 530 $walker_outputs
set_output_delay {*}$core_outside -min 0 $walker_outputs

# fabric invalidation, east
set fabric_inputs [get_ports {fabric_inval_valid fabric_inval_data[*]}]
set fabric_outputs [get_ports {fabric_inval_ready}]
set_input_delay {*}$fabric_outside -max 830 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 830 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan, west
# the chains are wired in this mode too (scan_enable only selects the
# input), so the scan ports are timed here as well, at the budget of the
# lookup ports beside them, and keep their hold checks.
# chain 15 holds the fabric domain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# resets
# core_rst_n and fabric_rst_n are asynchronous and reach only the first
# stages of their reset synchronizers. the bound of one period of the
# receiving clock keeps the port-to-flop wire short, and the hold check is
# removed because the synchronizer resolves the arrival in any cycle
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1667 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# fabric crossing
# every path into the first stage of a synchronizer (erat_sync) comes from
# the other clock: the Gray pointers, the core reset seen by the fabric
# side, its echo back, the fabric reset and the read side's reset. each is
# bounded to one period of the faster clock, so the bits of a Gray pointer
# reach their synchronizer within one sampling period of each other. hold
# is not checked, because the synchronizer takes the value in any cycle
set core_first_stages [get_pins {u_cdc.u_write_pointer_sync.first_stage*/D u_cdc.u_echo_sync.first_stage*/D u_cdc.u_fabric_reset_sync.first_stage*/D}]
set fabric_first_stages [get_pins {u_cdc.u_read_pointer_sync.first_stage*/D u_cdc.u_core_reset_sync.first_stage*/D u_cdc.u_read_reset_sync.first_stage*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $core_first_stages
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_first_stages

# a FIFO word is written at the fabric edge that advances the write pointer
# announcing it, and the core side reads it only after that pointer has
# passed its two-stage synchronizer. one core period bounds its read path,
# and hold is not checked because the word is stable whenever it is read
set fifo_words [get_cells {u_cdc.storage*}]
set_max_delay 1176 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
