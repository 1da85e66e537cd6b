# Synthesis of one level, run by tools/synth.mk
lassign $argv top sdc_file out_dir threads vts blackboxes extra_libs parameters

# Libraries
# The slow corner only. The first file sets the units (ps, fF), so the SRAM's
# Liberty, which counts in ns and pF, comes last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach lib $extra_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Cells left out
# DFFHQx4 and the other flip-flops without a scan twin are barred, so that
# every register can later be swapped for an SDFH cell. DFFASRHQNx1 stays for
# the two reset synchronizers, which are not scanned. Small cells follow the
# platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFHQNx2* DFFHQNx3* DHLx* DLLx*}

# Design
set boxes {}
foreach box $blackboxes {
    lappend boxes -blackbox $box
}
set values {}
foreach parameter $parameters {
    lappend values -parameter $parameter
}
read_rtl -top $top {*}$boxes {*}$values [lsort [glob rtl/*.sv]]

# Registers as written
# Equivalence and sign-off pair registers by name and value, so none is
# inverted, merged or dropped.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_thread_count $threads

read_sdc -read_dir /opt/signoff $sdc_file

# Setup margin
# Paths are built for 95.5% of the period, so that about 45 ps are left at the
# slow corner for the later speed grade.
set_layout_estimate -figures {aim 0.955}

# Clock gates
# The RTL instantiates them through its wrapper; some are always open in one
# mode, so they are held as placed.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/synth_stages

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 40 -group_path_count 40 > $out_dir/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/synth_electrical.txt

# Threshold voltage mix
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr counts $flavor
    }
}
set total 0
dict for {flavor count} $counts {
    incr total $count
}
set report [open $out_dir/synth_vt.txt w]
dict for {flavor count} $counts {
    puts $report [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

write_netlist $out_dir/1_synth.v
