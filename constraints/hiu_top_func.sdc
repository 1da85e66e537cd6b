# hiu_top, functional mode (ps, fF)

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

# Link ports
set link_inputs [get_ports {link*_valid link*_data[*]}]
set link_outputs [get_ports {link*_ready}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Read ports
set read_inputs [get_ports {rd*_req_valid rd*_req_slot[*]}]
set read_outputs [get_ports {rd*_req_ready rd*_data_valid rd*_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# Release and free
set release_inputs [get_ports {rel_ready rel_free_valid rel_free_region[*]}]
set release_outputs [get_ports {rel_valid rel_region[*] rel_count[*] rel_free_ready}]
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] $release_inputs
set_input_delay {*}$core_outside -min 0 $release_inputs
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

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
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set ring_scan_in [get_ports [lmap chain $ring_chains {string cat scan_in\[ $chain \]}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Resets
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
# Each reset is asserted asynchronously and released through its two-flop
# synchronizer, so it is bounded by one period of its clock from the port
# budget above. The bound keeps the clock latency at both ends: with
# -ignore_clock_latency it counted the budget from the registers' mean clock
# arrival but the synchronizer's clock from zero, which charged the whole
# latency to the wire (run 16).
set_max_delay $core_period -from [get_ports core_rst_n]
set_max_delay $ring_period -from [get_ports ring_rst_n]
# Removal is not checked on the asynchronous core reset. Proof: its two
# synchronizer stages are the only loads of core_rst_n; at a release too
# close to the clock stage1 may go either way, while stage2 loads stage1's
# 0 and stays low, so the synchronized release moves by one cycle at most.
set_false_path -hold -from [get_ports core_rst_n]
# Removal is not checked on the asynchronous ring reset, by the same
# proof as the core reset's.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Ring to core ends in synchronizers and in the count unit's lookup register,
# which the synchronized map_valid enables, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring ends in synchronizers (error bits, lookup status) only.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so there is no hold check between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same holds from core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
