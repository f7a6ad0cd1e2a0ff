# Funchal-SDE hold repair of the decision clock domain
source flow/settings.tcl
set corner $::env(CORNER)
if {![info exists cell_libs($corner)]} {
    error "no Liberty files for corner $corner"
}

# Load one corner alone. With both loaded, the divided clock gets the slow corner's latency up to
# its divider at the fast corner too, and the hold misses that this shows are not real (run route-3).
read_db $flow_dir/$::env(HOLD_INPUT)
foreach lib [concat $cell_libs($corner) $pad_libs($corner) $sram_libs($corner)] {
    read_liberty $lib
}
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set rc_corner $corner
source flow/layer_rc.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# Repair only what dec_clk captures: the decision registers, the decision port and the domain's reset
# synchronizer. The other clocks' hold was repaired with the tree.
set others [get_clocks {clk pix_clk spi_sclk}]
set_false_path -hold -to $others
puts [format "dec_clk hold wns %s before %.3f" $corner [sta::worst_slack -min]]
repair_timing -hold -hold_margin $decision_hold_margin -verbose

# Lifting these exceptions lifts the constraints' own hold exceptions between the clocks too, so read
# the constraints again
unset_path_exceptions -hold -to $others
read_sdc constraints/flow.sdc

# The repair can't buffer the decision port's output hold, whose last net runs from the pad to the
# port: put delay cells between each output register and its pad instead
proc output_hold_slack {port} {
    set paths [find_timing_paths -to $port -path_delay min]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
set block [ord::get_db_block]
set delay_cells 0
foreach port [get_ports {dec_data[*] dec_valid}] {
    set name [get_full_name $port]
    set pad_input ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad_input [get_pins "[[$iterm getInst] getName]/c2p"]
        }
    }
    if {$pad_input eq ""} {
        error "no output pad found for $name"
    }
    for {set round 0} {$round < 4 && [output_hold_slack $port] < $decision_hold_margin} {incr round} {
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $pad_input \
            -buffer_name "decision_hold_[regsub -all {\W} $name _]_$round"
        estimate_parasitics -placement
        incr delay_cells
    }
}
puts "decision port: $delay_cells delay cells ahead of the pads"

# Legalize the new buffers
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after the decision hold repair"
}

# Report the domain's hold and the design's setup at this corner
estimate_parasitics -placement
set_false_path -hold -to $others
set decision_hold [sta::worst_slack -min]
unset_path_exceptions -hold -to $others
read_sdc constraints/flow.sdc
set report [open $flow_dir/reports/6_hold_$corner.rpt w]
puts $report [format "dec_clk hold wns %s %.3f" $corner $decision_hold]
puts $report [format "hold wns %s %.3f" $corner [sta::worst_slack -min]]
puts $report [format "wns %s %.3f" $corner [sta::worst_slack -max]]
close $report
puts [exec cat $flow_dir/reports/6_hold_$corner.rpt]

write_db $flow_dir/$::env(HOLD_OUTPUT)
