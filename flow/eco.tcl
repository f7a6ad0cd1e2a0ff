# Funchal-SDE clean-up of the routed database
source flow/open.tcl
read_db $flow_dir/8_droute.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/flow.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use

# Time on the extracted wires of each corner, which the extraction stage wrote from this database.
# Estimate every net first and read the extraction over it, so that each net that a repair adds or
# changes is estimated from its placement: with the extraction alone, such nets had no wires and
# the repairs sized their drivers as if unloaded (run route-7).
proc read_extraction {} {
    foreach corner $::corner_names {
        read_spef -corner $corner $::flow_dir/8_droute.$corner.spef
    }
}
read_extraction
estimate_parasitics -placement
read_extraction

# Worst setup and hold slack in ns, and the count of electrical misses
proc timing_summary {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [utl::teeStringEnd]
    return [list \
        [format %.3f [sta::worst_slack -corner slow -max]] \
        [format %.3f [sta::total_negative_slack -corner slow -max]] \
        [format %.3f [sta::worst_slack -corner fast -min]] \
        [format %.3f [sta::worst_slack -corner slow -min]] \
        [regexp -all -line {\(VIOLATED\)} $electrical]]
}
set before [timing_summary]
puts "before: setup wns slow [lindex $before 0] tns [lindex $before 1], hold wns fast [lindex $before 2]\
    slow [lindex $before 3], electrical misses [lindex $before 4]"

# Note each cell's master and place, and each net's pins, to find what the repairs touch
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Free the filler space
remove_fillers

# Repair slew, capacitance and fanout on the extracted wires, with margins so that weak drivers on
# long wires are caught below the limits, then setup within a pass budget, then
# hold. The dec_clk domain is left out of hold here, as in every two-corner session: the hold stage
# after the tree repaired it one corner at a time.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 0.0 -max_passes $eco_setup_passes -verbose
set decision_port [get_ports {dec_data[*] dec_valid}]
set_false_path -hold -to $decision_port
set_false_path -hold -to [get_clocks dec_clk]
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair shift-mode hold on the shift constraints laid over the flow's. The test clock muxes put
# every register on clk in shift, so scan paths between the functional domains, and the
# synchronizers' own inputs, get a hold check there that the flow's constraints don't give.
read_sdc constraints/shift.sdc
set_false_path -hold -to $decision_port
set_false_path -hold -to [get_clocks dec_clk]
puts [format "shift hold wns fast %.3f slow %.3f" [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]

# Setup is not repaired here under the shift constraints: laid over the flow's, they leave the other
# clocks' exceptions behind, and on route-8 the session read -37.8 ns where the shift check read
# -0.68 ns. The shift hold stage repairs the reset pad's paths on the shift constraints alone.
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize only new and resized cells: lock the others in place while the placer runs
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after the clean-up repairs"
}

# Take the wires off every net whose pins changed or moved, so that the router lays them again
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
# Start the incremental router only now: started ahead of the repairs, it was asked for the routes
# of nets that the repairs had just changed, and stopped with GRT-0703. Each touched net is
# disconnected from one pin and connected again, so that the router takes it as changed.
global_route -start_incremental
set rewired 0
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}
puts "clean-up: $added cells added, [dict size $dirty] nets to route again, $rewired of them had wires"

# Route the touched nets globally, then in detail
global_route -end_incremental -allow_congestion
set_routing_layers -signal [join $signal_layers -]
detailed_route -output_drc $flow_dir/reports/8_eco_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1

# Put diodes on the nets still over the antenna ratio, and route those again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $eco_antenna_rounds} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $flow_dir/reports/8_eco_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1
    incr antenna_rounds
}
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $flow_dir/reports/8_eco_antennas.rpt]

# Fill the rows again and join the new cells to the supplies
filler_placement $filler_cells
global_connect
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after filling"
}

# Count the nets that the router left open
utl::teeStringBegin
set routed [design_is_routed -verbose]
set route_log [utl::teeStringEnd]
set open_nets [regexp -all -line {^\s*\S.*is not routed} $route_log]

# Report the flow's figures before the repairs; the check stage that follows extracts the result
set report [open $flow_dir/reports/8_eco.rpt w]
lassign $before wns tns hold_fast hold_slow electrical
puts $report "before wns slow $wns tns slow $tns hold wns fast $hold_fast hold wns slow $hold_slow electrical $electrical"
puts $report "cells added $added"
puts $report "nets rerouted [dict size $dirty]"
puts $report "antenna rounds $antenna_rounds"
puts $report "drc $violations"
puts $report "antenna nets $antenna_nets"
puts $report "open nets [expr {$routed ? 0 : max($open_nets, 1)}]"
close $report
puts [exec cat $flow_dir/reports/8_eco.rpt]

write_db $flow_dir/8_eco_candidate.odb
