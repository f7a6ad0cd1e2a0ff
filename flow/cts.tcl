# Funchal-SDE clock tree
source flow/open.tcl
read_db $flow_dir/5_resize.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
read_sdc constraints/flow.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use

# Put an antenna diode beside each SRAM input and beside each gate that an SRAM output drives. The
# router can't see the gates behind the SRAM's pins, so these nets are guarded by hand. They join
# here, ahead of the tree's legalization and every repair after it: added at global routing, their
# legalization moved cells by up to 122 um and setup went from -0.014 ns after the tree to -3.69 ns
# at global routing (run route-5).
set diode_master [[ord::get_db] findMaster $antenna_cell]
set halo_dbu [expr {round($halo * $microns)}]
set row_dbu [$diode_master getHeight]
set guarded {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            # Stand outside the halo on the macro edge nearest the pin
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $halo_dbu - $row_dbu}]
            } else {
                set y [expr {[$box yMax] + $halo_dbu}]
            }
            lappend guarded [list $net $x $y]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set origin [[$load getInst] getLocation]
                    lappend guarded [list $net [lindex $origin 0] [lindex $origin 1]]
                }
            }
        }
    }
}
set index 0
foreach entry $guarded {
    lassign $entry net x y
    set diode [odb::dbInst_create $block $diode_master "sram_antenna_$index"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr index
}
puts "placed $index antenna diodes at the SRAMs"
global_connect

# Give every falling-edge flop its own clock inverter, so that the tree builder reaches past it
repair_clock_inverters

# Build the trees of clk, pix_clk, spi_sclk and dec_clk, through the test clock muxes and the clock gates
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets {*}$cts_buffer_options

# Split the leaf nets that the tree builder left over the fanout limit (behind the gate engine's and the
# gate table's clock gates it hung 16 to 32 registers on one buffer, run route-6). Each part takes
# neighbouring sinks in order of x and gets a buffer like the leaf's own, at the part's centre.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        }
    }
    if {[llength $sinks] <= $cts_cluster_size} {
        continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set parts [expr {int(ceil(double([llength $sinks]) / $cts_cluster_size))}]
    set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set part [lrange $sinks $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block [$inst getMaster] "clock_split_$split"]
        set leaf [odb::dbNet_create $block "clock_split_net_$split"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        set x 0
        set y 0
        foreach sink $part {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $leaf
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $buffer setPlacementStatus PLACED
        incr split
    }
}
puts "split leaf nets with $split buffers"

# Split the leaf nets whose registers lie far apart. The registers behind one clock gate are placed
# by their data, so the tree builder hung up to 7 registers 1.35 mm apart on one buffer, and their
# clock pins saw 298 ps of slew at the typical corner against 150 (run route-7). Each net is halved
# across its longer side until every part spans at most the set distance, and each part gets a
# buffer like the leaf's own at its centre. A leaf net whose registers lie on two sides of an SRAM is
# first split by those sides (flow/clock_groups.tcl).
source flow/clock_groups.tcl
set span_limit [expr {round($clock_leaf_span * $microns)}]
set keepouts [sram_keepouts $block $halo_dbu]
set spread 0
set spread_nets 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clock_split_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
            if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
    }
    # The sides of an SRAM count on leaf nets only: the tree's upper nets join buffers, whose
    # arrivals the tree builder balanced
    set groups [span_groups $sinks $span_limit 3 [expr {$leaf ? $keepouts : {}}]]
    if {[llength $groups] < 2} {
        continue
    }
    incr spread_nets
    hang_groups $block $inst $net $groups clock_spread spread
}
puts "split $spread_nets wide leaf nets with $spread buffers"

# Bring each leaf buffer to its registers. The tree builder placed some leaf buffers of a gated
# group far from the registers they drive: on route-9 a buf_16 sat 250 um north of its five header
# registers, whose own span was 145 um, and its 124 ps of wire gave a 265 ps edge at the typical
# corner against 150. A leaf buffer (one that drives no other buffer) farther than the set distance
# from its sinks' centre is moved to that centre.
set leaf_moves 0
set leaf_limit [expr {round($clock_leaf_offset * $microns)}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] && ![string match clock_split_* $name] && ![string match clock_spread_* $name]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set x 0
    set y 0
    set count 0
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        incr x [lindex [$iterm getAvgXY] 1]
        incr y [lindex [$iterm getAvgXY] 2]
        incr count
    }
    if {!$leaf || !$count} {
        continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $leaf_limit} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr leaf_moves
    }
}
puts "moved $leaf_moves leaf buffers to their registers"
global_connect

# Legalize the tree's buffers at once, so that the SRAM leads and every repair below are measured on
# legal places. Legalized only at the end of the stage, the cells around the tree's 4,341 buffers moved
# by up to 159 um after setup had been repaired, and setup fell from +0.06 to -2.36 ns (run route-3).
detailed_placement

# Time the design on the built tree
set ::clock_tree_built 1
source constraints/flow.sdc
estimate_parasitics -placement

# Mean clock arrival, in ns at the slow corner, of the rising edge at a list of pins
proc clock_arrival {pins} {
    # Bring the arrivals up to date first
    sta::worst_slack -max
    set total 0.0
    set count 0
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
            if {$path ne "NULL"} {
                set total [expr {$total + [$path arrival]}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "no clock arrives at [get_full_name [lindex $pins 0]]"
    }
    return [expr {1e9 * $total / $count}]
}

# Find each SRAM's clock pins and the rising-edge registers wired to its other pins
set rising {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    dict set rising [get_full_name $pin] 1
}
set srams {}
foreach master $sram_masters {
    foreach sram [get_cells -quiet -filter "ref_name == $master" *] {
        set clock_pins {}
        set neighbours {}
        foreach pin [get_pins -of_objects $sram] {
            if {[string match *CLK [get_property $pin lib_pin_name]]} {
                lappend clock_pins $pin
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach other [get_pins -quiet -of_objects $net] {
                set cell [get_cells -of_objects $other]
                if {[get_property $cell ref_name] in $sram_masters} {
                    continue
                }
                foreach register_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    set name [get_full_name $register_pin]
                    if {[dict exists $rising $name]} {
                        dict set neighbours $name $register_pin
                    }
                }
            }
        }
        set role [get_full_name $sram]
        foreach {macro pattern orientation} $macros {
            if {[string match $pattern [get_full_name $sram]]} {
                set role $macro
            }
        }
        if {![dict size $neighbours]} {
            error "no register is wired to $role"
        }
        lappend srams [list $role $clock_pins [dict values $neighbours]]
    }
}
puts "[llength $srams] SRAMs, [dict size $rising] rising-edge registers on clk"

# Lead of the SRAM clock over its registers, taken at its latest clock pin
proc sram_lead {clock_pins neighbours} {
    set latest 0.0
    foreach pin $clock_pins {
        set latest [expr {max($latest, [clock_arrival [list $pin]])}]
    }
    return [expr {[clock_arrival $neighbours] - $latest}]
}

# Driver of a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Move an SRAM's clock pins up the tree, from a buffer's output to the nearest net above it that
# has room for them under the fanout limit. The old buffer goes if nothing else hangs on it.
proc raise_clock_pins {clock_pins} {
    set moved 0
    set by_net {}
    foreach pin $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    foreach {name iterms} $by_net {
        set net [[lindex $iterms 0] getNet]
        set target $net
        while {$target ne ""} {
            set driver [net_driver $target]
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set target ""
                break
            }
            set target [[$driver findITerm A] getNet]
            if {[llength [$target getITerms]] - 1 + [llength $iterms] <= 8} {
                break
            }
        }
        if {$target eq ""} {
            continue
        }
        set driver [net_driver $net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $target
        }
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        incr moved
    }
    return $moved
}

# Bring every SRAM's lead into the window: raise its clock pins when it leads too little, and put
# a buffer ahead of them when it leads too much
lassign $sram_clock_lead lead_min lead_max
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach entry $srams {
        lassign $entry role clock_pins neighbours
        set lead [sram_lead $clock_pins $neighbours]
        if {$lead < $lead_min} {
            # Estimate again at once, since insert_buffer refuses a database edited after the estimate
            incr changed [raise_clock_pins $clock_pins]
            estimate_parasitics -placement
        } elseif {$lead > $lead_max} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pins -load_pins_on_diff_nets \
                -buffer_name "sram_clock_delay_${role}_$round"
            incr changed
        }
    }
    puts "SRAM clock round $round: $changed changes"
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}

# Take the SPI clock mux's test input two levels up the clk tree. In shift the SPI registers are
# clocked through it, and with the input on a leaf, spi_miso_reg was clocked 1.32 ns after the mean
# of the port registers at the slow corner, against 1.2 ns allowed (run route-7).
set spi_test_clock [get_pins u_clock_mux_spi.u_cell/A1]
for {set level 0} {$level < 2} {incr level} {
    if {![raise_clock_pins $spi_test_clock]} {
        error "the SPI clock mux's test input can't be raised in the clk tree"
    }
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Repair setup within a pass budget, then hold
repair_timing -setup -setup_margin $setup_margin -max_passes $cts_setup_passes -verbose

# The dec_clk domain (the decision output registers, the decision port and the dec_clk reset
# synchronizer) is left out of hold repair. With both corners in one session, the divided clock takes
# the slow corner's latency up to its divider at the fast corner too, which shows hold misses of up to
# 4.4 ns that one corner alone does not have; repairing them undid the hold repair of clk as well
# (run route-3). Sign-off times that domain one corner at a time.
set decision_port [get_ports {dec_data[*] dec_valid}]
set_false_path -hold -to $decision_port
set_false_path -hold -to [get_clocks dec_clk]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_path_exceptions -hold -to $decision_port
unset_path_exceptions -hold -to [get_clocks dec_clk]

# Legalize the new buffers, then win back what legalizing cost setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $cts_setup_passes -verbose
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after the clock tree"
}

# Report skew, latency and slack by clock, and the SRAM leads
estimate_parasitics -placement
set report [open $flow_dir/reports/6_cts.rpt w]
utl::teeStringBegin
report_clock_skew -setup -scenes slow -digits 3
set skew_log [utl::teeStringEnd]
set clock_name ""
foreach line [split $skew_log \n] {
    regexp {^Clock (\S+)} $line -> clock_name
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
        puts $report "skew slow $clock_name $skew"
    }
}
puts $report [format "wns slow %.3f" [sta::worst_slack -corner slow -max]]
puts $report [format "tns slow %.3f" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold wns fast %.3f" [sta::worst_slack -corner fast -min]]
puts $report [format "hold tns fast %.3f" [sta::total_negative_slack -corner fast -min]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check corner delay} {wns slow max {hold wns} fast min} {
        set ends [find_timing_paths -path_group $name -scenes $corner -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
        set total 0.0
        foreach end $ends {
            set total [expr {$total + min(0.0, [get_property $end slack])}]
        }
        puts $report [format "%s %s %s %.3f" $check $corner $name $worst]
        puts $report [format "%s %s %s %.3f" [string map {wns tns} $check] $corner $name $total]
    }
}
foreach entry $srams {
    lassign $entry role clock_pins neighbours
    puts $report [format "lead slow %s %.3f" $role [sram_lead $clock_pins $neighbours]]
}
close $report
puts [exec cat $flow_dir/reports/6_cts.rpt]

write_db $flow_dir/6_cts.odb
