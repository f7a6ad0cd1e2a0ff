# Funchal-SDE detailed routing
source flow/open.tcl
read_db $flow_dir/7_groute.odb
if {![grt::have_routes]} {
    error "$flow_dir/7_groute.odb holds no global routes"
}

# Route on the signal layers, with the thread count pinned by open.tcl
puts "detailed routing on $threads threads, at most $droute_end_iter iterations"
set_routing_layers -signal [join $signal_layers -]
detailed_route -output_drc $flow_dir/reports/8_droute_drc.rpt \
    -droute_end_iter $droute_end_iter -verbose 1
set violations [drt::detailed_route_num_drvs]

# Check antennas on the routed wires
set antenna_nets [check_antennas -report_file $flow_dir/reports/8_droute_antennas.rpt]

# Count the nets that the router left open
utl::teeStringBegin
set routed [design_is_routed -verbose]
set route_log [utl::teeStringEnd]
set open_nets [regexp -all -line {^\s*\S.*is not routed} $route_log]

set report [open $flow_dir/reports/8_droute.rpt w]
puts $report "drc $violations"
puts $report "antenna nets $antenna_nets"
puts $report "open nets [expr {$routed ? 0 : max($open_nets, 1)}]"
close $report
puts [exec cat $flow_dir/reports/8_droute.rpt]

write_db $flow_dir/8_droute.odb
