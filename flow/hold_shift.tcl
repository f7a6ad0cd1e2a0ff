# Funchal-SDE hold repair in scan shift
source flow/settings.tcl
set corner $::env(CORNER)
if {![info exists cell_libs($corner)]} {
    error "no Liberty files for corner $corner"
}

# Load one corner alone, as for the decision clock domain's hold
read_db $flow_dir/$::env(HOLD_INPUT)
foreach lib [concat $cell_libs($corner) $pad_libs($corner) $sram_libs($corner)] {
    read_liberty $lib
}
set_thread_count $threads
set ::clock_tree_built 1
set rc_corner $corner
source flow/layer_rc.tcl
set_dont_use $dont_use

# Repair hold on the shift constraints. The test clock muxes put every register on clk in shift, so
# scan paths between the functional clock domains, and the synchronizers' own inputs, have hold
# checks here that the flow's constraints leave out (run route-7: -0.31 ns at sign-off). The
# decision port's output hold is the decision hold stage's.
read_sdc constraints/shift.sdc
estimate_parasitics -placement
set_false_path -hold -to [get_ports {dec_data[*] dec_valid}]
puts [format "shift hold wns %s before %.3f" $corner [sta::worst_slack -min]]

# Repair the reset pad's paths at the slow corner first. In shift the pad reaches every flop through
# the reset bypass, ahead of the tree that the synchronizer drives in func, and on route-8 that path
# took 9.48 ns against its 8.5 ns bound behind weak buffers on long nets (TNS -1,488 ns)
if {$corner eq "slow"} {
    puts [format "shift setup wns %s before %.3f" $corner [sta::worst_slack -max]]
    repair_design
    repair_timing -setup -setup_margin 0.0 -max_passes $repair_passes -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the new buffers
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after the shift hold repair"
}

# Report
estimate_parasitics -placement
set report [open $flow_dir/reports/6_hold_shift_$corner.rpt w]
puts $report [format "shift hold wns %s %.3f" $corner [sta::worst_slack -min]]
puts $report [format "shift setup wns %s %.3f" $corner [sta::worst_slack -max]]
close $report
puts [exec cat $flow_dir/reports/6_hold_shift_$corner.rpt]

write_db $flow_dir/$::env(HOLD_OUTPUT)
