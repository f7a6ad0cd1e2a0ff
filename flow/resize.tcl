# Funchal-SDE timing repair after placement
source flow/open.tcl
read_db $flow_dir/5_place.odb
set block [ord::get_db_block]
read_sdc constraints/flow.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Buffer the test straps. The resizer leaves nets under case analysis alone, and these two are held
# at 0 in the flow constraints because they select the clock muxes, so free them for this repair.
estimate_parasitics -placement
set straps [get_ports {test_mode bist_en}]
unset_case_analysis $straps
repair_design
set_case_analysis 0 $straps

# Size and buffer for setup at the slow corner, with ideal clocks
estimate_parasitics -placement
set before_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set before_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -verbose
write_db $flow_dir/5_resize_unlegalized.odb

# Legalize the new and resized cells, then repair once more what legalizing moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
detailed_placement

# Remove chains of rebuffers. The repair strings dozens of them on some side paths, one after another,
# and those chains end up on the critical path once the cells are legalized (place-5: 93 such
# buffers, -1.02 ns with them and no violation without).
proc single_buffer_load {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        return [lindex $loads 0]
    }
    return ""
}
set chained {}
foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
        set next [single_buffer_load $inst]
        if {$next ne ""} {
            dict set chained [$inst getName] 1
            dict set chained [$next getName] 1
        }
    }
}
puts "removing [dict size $chained] chained rebuffers"
if {[dict size $chained]} {
    remove_buffers {*}[dict keys $chained]
}
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after timing repair"
}
global_connect

# Report
estimate_parasitics -placement
set report [open $flow_dir/reports/5_resize.rpt w]
puts $report [format "before repair: wns %.3f tns %.3f" $before_wns $before_tns]
puts $report "chained rebuffers removed: [dict size $chained]"
close $report
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    >> $flow_dir/reports/5_resize.rpt
report_tns -digits 3 >> $flow_dir/reports/5_resize.rpt
report_wns -digits 3 >> $flow_dir/reports/5_resize.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/5_resize.rpt
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$block getCoreArea]
set report [open $flow_dir/reports/5_resize.rpt a]
puts $report [format "utilization %.2f %%" [expr {100 * $cell_area / (double([$core dx]) * [$core dy])}]]
close $report
puts [exec tail -3 $flow_dir/reports/5_resize.rpt]

write_db $flow_dir/5_resize.odb
