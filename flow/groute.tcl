# Funchal-SDE global routing
source flow/open.tcl
read_db $flow_dir/6_hold.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source constraints/flow.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use

# Check that the floorplan's tracks are on the cells' grid
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
        error "$layer has no tracks"
    }
    set pitches [list [expr {double([lindex [$grid getGridPatternX 0] 2]) / $microns}] \
        [expr {double([lindex [$grid getGridPatternY 0] 2]) / $microns}]]
    if {$pitches ne [list $track_pitch_x $track_pitch_y]} {
        error "$layer tracks have pitches $pitches, not $track_pitch_x $track_pitch_y"
    }
}

# Route signals on Metal1 to Metal5. Lower layers get less capacity, because a crowded Metal2
# slows detailed routing.
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The SRAM antenna diodes were placed by the clock tree stage, ahead of its legalization
set index 0
foreach inst [$block getInsts] {
    if {[string match sram_antenna_* [$inst getName]]} {
        incr index
    }
}
if {!$index} {
    error "6_hold.odb has no SRAM antenna diodes"
}

# Route globally
proc route_overflow {log} {
    set overflow ""
    foreach line [split $log \n] {
        if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "no congestion summary in the global router's output"
    }
    return $overflow
}
utl::teeStringBegin
global_route -congestion_report_file $flow_dir/reports/7_groute_congestion.rpt -allow_congestion \
    -congestion_iterations $congestion_iterations -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "overflow after global routing $overflow"

# Stop on overflow here, since repair and rerouting on a congested design take long and mean little
if {$overflow > 0} {
    write_db $flow_dir/7_groute_congested.odb
    error "global routing overflows by $overflow, see $flow_dir/reports/7_groute_congestion.rpt"
}

# Note setup after each step, with its worst endpoints, to see which step loses slack. On route-10
# the stage ended 0.73 ns below its setup repair's figure.
proc note_setup {step} {
    global flow_dir
    estimate_parasitics -global_routing
    puts [format "setup after %s: wns %.3f tns %.3f" $step \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    report_checks -corner slow -path_delay max -group_path_count 20 -format end \
        > $flow_dir/reports/7_groute_$step.rpt
}

# Repairs on global-route parasitics. In run route-4 they took 35 minutes, left setup at -1.94 ns,
# and their legalization moved cells by up to 150 um, so that the incremental route ended congested;
# run route-5 left them out and read -3.69 ns, with slews of 2 ns on nets that the repair fixes. The
# placement now leaves room for them (target density 0.60), and they run again.
set repair_at_global_route 1
if {$repair_at_global_route} {
    # Repair slew and capacitance on routed parasitics, then legalize and reroute what moved. With
    # margins set (groute_slew_margin, groute_cap_margin), the repair keeps them first, so that weak
    # drivers on long wires are buffered before detailed routing: on release-1.0 the worst setup path's
    # o21ai_1 drove 155 fF at a 1.55 ns slew here, inside the 2.5 ns limit and so left alone, and 213 fF
    # at 2.15 ns once routed. Nets on SRAM pins then keep the limits themselves, as in the clean-up
    # stage, whose reasons hold here too.
    estimate_parasitics -global_routing
    if {$groute_slew_margin == 0 && $groute_cap_margin == 0} {
        repair_design
    } else {
        set sram_pins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set sram_net_list [get_nets -of_objects [get_pins $sram_pins]]
        set_dont_touch $sram_net_list
        repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
        unset_dont_touch $sram_net_list
        repair_design
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    # Repair setup, within a pass budget, then hold, and legalize again. As in the clock tree stage,
    # the dec_clk domain is left out of hold repair: the two-corner session gives the divided clock the
    # slow latency at the fast corner too.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -max_passes $groute_setup_passes -repair_tns 0 -verbose
    note_setup setup_repair
    set decision_port [get_ports {dec_data[*] dec_valid}]
    set_false_path -hold -to $decision_port
    set_false_path -hold -to [get_clocks dec_clk]
    repair_timing -hold -hold_margin $hold_margin -verbose
    unset_path_exceptions -hold -to $decision_port
    unset_path_exceptions -hold -to [get_clocks dec_clk]
    note_setup hold_repair

    # Repair slew and capacitance once more: after the setup repair on route-8, an a221oi_1 behind the
    # bg_mask BIST check register drove 156 fF at a 3.04 ns slew into the alias table's worst path
    repair_design
    global_route -start_incremental
    detailed_placement
    file delete -force $flow_dir/reports/7_groute_congestion.rpt
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/7_groute_congestion.rpt
    set incremental_log [utl::teeStringEnd]
    # The incremental router prints no summary, only a warning when congestion is left: then add up
    # the overflow of its congestion report, and count at least one if that report is missing
    set overflow 0
    if {[regexp {GRT-0115} $incremental_log]} {
        set overflow 1
        if {[file exists $flow_dir/reports/7_groute_congestion.rpt]} {
            set congestion [open $flow_dir/reports/7_groute_congestion.rpt]
            set overflow [expr {max(1, [tcl::mathop::+ 0 {*}[lmap {match amount} \
                [regexp -all -inline {overflow:(\d+)} [read $congestion]] {set amount}]])}]
            close $congestion
        }
    }
    note_setup design_repair
}

# Repair antennas on the final global routes
repair_antennas $antenna_cell -iterations $antenna_iterations
set antenna_nets [check_antennas -report_file $flow_dir/reports/7_groute_antennas.rpt]
note_setup antenna_repair

# Fill the rows; filler placed before detailed routing stays clean
filler_placement $filler_cells
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after filling"
}

# Report
estimate_parasitics -global_routing
set report [open $flow_dir/reports/7_groute.rpt w]
puts $report "overflow $overflow"
puts $report [format "wns slow %.3f" [sta::worst_slack -corner slow -max]]
puts $report [format "tns slow %.3f" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold wns fast %.3f" [sta::worst_slack -corner fast -min]]
puts $report [format "hold tns fast %.3f" [sta::total_negative_slack -corner fast -min]]
puts $report "antenna nets $antenna_nets"
puts $report "sram antenna diodes $index"
close $report
puts [exec cat $flow_dir/reports/7_groute.rpt]

if {$overflow > 0} {
    write_db $flow_dir/7_groute_congested.odb
    error "global routing overflows by $overflow, see $flow_dir/reports/7_groute_congestion.rpt"
}
write_db $flow_dir/7_groute.odb
