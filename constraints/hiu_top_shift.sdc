# hiu_top, scan shift mode (ps, fF)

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
# The SRAMs inside the banks have a typical view only. They are seen here only
# when the banks are read flat, so the derate is set only where they are loaded.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {rel_valid rel_region[*] rel_count[*] rel_free_ready}]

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

# Scan chains
# Bank b has chains 6b to 6b+5, the last two on the ring clock. The top's own
# chains follow from 48, the last of them on the ring clock.
set core_chains {}
set ring_chains {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend core_chains [expr {6 * $bank}] [expr {6 * $bank + 1}] [expr {6 * $bank + 2}] [expr {6 * $bank + 3}]
    lappend ring_chains [expr {6 * $bank + 4}] [expr {6 * $bank + 5}]
}
lappend core_chains 48 49 50 51 52 53 54 55 56 57 58
lappend ring_chains 59
set core_scan_in [lmap chain $core_chains {string cat scan_in\[ $chain \]}]
set core_scan_out [lmap chain $core_chains {string cat scan_out\[ $chain \]}]
set ring_scan_in [lmap chain $ring_chains {string cat scan_in\[ $chain \]}]
set ring_scan_out [lmap chain $ring_chains {string cat scan_out\[ $chain \]}]

# Core clock ports
set core_inputs [get_ports [concat {link*_valid link*_data[*] rd*_req_valid rd*_req_slot[*] rel_ready rel_free_valid rel_free_region[*]} $core_scan_in]]
set core_outputs [get_ports [concat {link*_ready rd*_req_ready rd*_data_valid rd*_data[*] rel_valid rel_region[*] rel_count[*] rel_free_ready} $core_scan_out]]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports [concat {ring_in_valid ring_in_data[*] ring_out_ready} $ring_scan_in]]
set ring_outputs [get_ports [concat {ring_in_ready ring_out_valid ring_out_data[*]} $ring_scan_out]]
set_input_delay {*}$ring_outside -max $port_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
set_input_delay {*}$core_outside -max $port_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max $port_delay [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
# Each reset is asserted asynchronously and released through its two-flop
# synchronizer, so it is bounded by one shift period, with the clock latency
# at both ends as in the functional mode.
set_max_delay $shift_period -from [get_ports core_rst_n]
set_max_delay $shift_period -from [get_ports ring_rst_n]
# Removal is not checked on the asynchronous core reset. Proof: its two
# synchronizer stages are the only loads of core_rst_n; at a release too
# close to the clock stage1 may go either way, while stage2 loads stage1's
# 0 and stays low, so the synchronized release moves by one cycle at most.
set_false_path -hold -from [get_ports core_rst_n]
# Removal is not checked on the asynchronous ring reset, by the same
# proof as the core reset's.
set_false_path -hold -from [get_ports ring_rst_n]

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
