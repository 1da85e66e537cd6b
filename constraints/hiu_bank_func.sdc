# hiu_bank, functional mode (ps, fF)

# Core clock
# B0 sets core_period to 1000 from the sign-off configuration.
if {![info exists core_period]} {
    set core_period 1041.6
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Ring clock
set ring_period 4000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan enable
# Scan shift is timed in the shift mode only, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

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

# Spine inputs
set spine_inputs [get_ports {wr_valid wr_data[*] cnt_valid cnt_region[*] cnt_share[*] clr_valid clr_region[*] core_reset}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs

# Done flags
set_output_delay {*}$core_outside -max [expr {0.60 * $core_period}] [get_ports {done[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {done[*]}]

# Credit
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports wr_credit]
set_output_delay {*}$core_outside -min 0 [get_ports wr_credit]

# Map ready
# The top gates every link ready with it across the die, so the bank keeps it
# to a register and a buffer.
set_output_delay {*}$core_outside -max [expr {0.80 * $core_period}] [get_ports map_ready]
set_output_delay {*}$core_outside -min 0 [get_ports map_ready]

# Read port
set read_inputs [get_ports {rd_req_valid rd_req_slot[*]}]
set read_outputs [get_ports {rd_req_ready rd_data_valid rd_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# Ring
# A hop reaches its neighbour across the spine, and the last bank reaches the
# top's east edge, so the bank keeps a quarter of the ring period each way.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_reset}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.75 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.75 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Node number
set_input_delay {*}$ring_outside -max [expr {0.75 * $ring_period}] [get_ports {node_id[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {node_id[*]}]
# The top ties node_id to the bank's number, so it never changes. Its path
# through the ring output is bounded by two ring periods instead of one.
set_max_delay [expr {2 * $ring_period}] -ignore_clock_latency -from [get_ports {node_id[*]}]
# A constant has no hold time to meet.
set_false_path -hold -from [get_ports {node_id[*]}]

# Scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_in [get_ports {scan_in[4] scan_in[5]}]
set ring_scan_out [get_ports {scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Clock crossings
# Ring to core ends in synchronizers and in the lookup register, which the
# synchronized map_valid enables, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring ends in synchronizers (error bits, lookup status) only.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so there is no hold check between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same holds from core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
