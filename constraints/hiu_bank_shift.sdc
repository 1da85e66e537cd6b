# hiu_bank, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set port_delay [expr {0.40 * $shift_period}]

# Scan enable
# It reaches the flip-flops of both clocks, so it is timed against each.
set_input_delay {*}$core_outside -max $port_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Core clock ports
set core_inputs [get_ports {wr_valid wr_data[*] cnt_valid cnt_region[*] cnt_share[*] clr_valid clr_region[*] core_reset rd_req_valid rd_req_slot[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {done[*] wr_credit map_ready rd_req_ready rd_data_valid rd_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_reset node_id[*] scan_in[4] scan_in[5]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[4] scan_out[5]}]
set_input_delay {*}$ring_outside -max $port_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Node number
# The top ties node_id to the bank's number, so it never changes. Its path
# through the ring output is bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {node_id[*]}]
# A constant has no hold time to meet.
set_false_path -hold -from [get_ports {node_id[*]}]

# Clock crossings
# Shift moves data along chains that never mix clocks. The functional crossings
# still end in synchronizers or in the enabled lookup register, so one shift
# period bounds them.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring ends in synchronizers only.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so there is no hold check between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same holds from core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
