# Funchal-SDE global placement and scan stitching
source flow/open.tcl
read_db $flow_dir/4_pdn.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set failures {}

# Read the functional constraints, and count every warning as a constraint that matches nothing
utl::teeStringBegin
read_sdc constraints/flow.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $sdc_log]
if {$unmatched} {
    lappend failures "$unmatched warnings while reading the SDC"
}

source flow/layer_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Global placement, timing driven, so that the placer pulls the critical nets short. CI's own build
# stops after this stage and sets FLOW_PLACE_QUICK to 1, to place without the timing-driven mode,
# which would take 17 minutes of its time; the checks it runs on this stage's database (floorplan and
# scan targets, mode constraints, early sign-off) don't depend on that mode. Timing figures come
# from the flow's own runs.
if {[info exists ::env(FLOW_PLACE_QUICK)] && $::env(FLOW_PLACE_QUICK) eq "1"} {
    global_placement -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

# Stitch the scan chains by location: cut the flops into four strips of equal count from west to
# east, and run each chain up the west half of its strip and back down the east half, so that it
# starts and ends on the south side, where the scan pads are
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_flops]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set band [expr {round(50.0 * $microns)}]

# A flop is a safe chain end unless its D input comes straight from a flop, a pad or a tie cell,
# which is the shape of a synchronizer's first stage. It must also have a reset, so that scan_out is
# known once rst_n has acted: chains that ended on data registers without one left scan_out unknown
# after reset in the four-state simulation of run route-6's netlist.
proc safe_end {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set net [$reset getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(s?df|tie|IOPad)} $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# A flop clocked through an inverter takes its bit on the falling edge, half a cycle after the flop
# before it, so in the middle of a chain it would pass its bit straight on
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Order a half strip in bands of rows, alternating direction from band to band. The band is the
# primary key, so the sort by band comes last (lsort is stable).
proc serpentine {members band upward} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst [expr {$upward ? $row : -$row}] $along]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}
set count [llength $flops]
set chain_report {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $strip $half end] $band 0]]

    # Move the nearest safe flop to the end of the chain
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && ![safe_end [lindex $order $index]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan chain $chain has no flop that can end it"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Put falling-edge flops first, where they take scan_in in the cycle it changes and add no shift cycle
    set falling {}
    set rising {}
    foreach inst $order {
        if {[falling_edge $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat $falling $rising]

    # Connect scan_in, each flop's Q to the next scan input, and the last Q to scan_out
    set previous [[[$block findInst [pad_of_port $block "scan_in\[$chain\]"]] findITerm p2c] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_core_$chain"]
        [[$block findInst [pad_of_port $block "scan_in\[$chain\]"]] findITerm p2c] connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous
        }
    }
    set scan_out [[$block findInst [pad_of_port $block "scan_out\[$chain\]"]] findITerm c2p]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
    }
    lappend lengths [llength $order]
    lappend chain_report [format "chain %d: %d flops (%d on the falling edge), from %s to %s" $chain \
        [llength $order] [llength $falling] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Check the balance
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_balance} {
    lappend failures "scan chains of $lengths flops are not balanced within $scan_balance"
}

# Put each clock gate at the centre of the cells that its gated clock reaches. Global placement pulls
# a gate towards its enable cone as much as towards its registers, and on route-7 it left the register
# file's header gates south of the gate table's SRAMs with their registers north of them: 1.3 mm
# gated clock nets and 5 ns enable slews. Detailed placement then legalizes the moved gates.
set gate_moves {}
set gate_kept 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(10.0 * $microns)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sx 0.0
    set sy 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst} {
            continue
        }
        set box [$sink getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set tx [expr {$sx / $sinks}]
    set ty [expr {$sy / $sinks}]
    # A centre over an SRAM (or within 10 um of one) keeps the gate where it was
    set over 0
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$tx > $x0 && $tx < $x1 && $ty > $y0 && $ty < $y1} {
            set over 1
        }
    }
    if {$over} {
        incr gate_kept
        continue
    }
    $inst setLocation [expr {round($tx - ([$box xMax] - [$box xMin]) / 2.0)}] \
        [expr {round($ty - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend gate_moves [expr {hypot($tx - $cx, $ty - $cy) / $microns}]
}
if {[llength $gate_moves]} {
    puts [format "clock gates moved to their sinks' centre: %d, mean %.1f um, largest %.1f um; %d kept off the SRAMs" \
        [llength $gate_moves] [expr {[tcl::mathop::+ {*}$gate_moves] / [llength $gate_moves]}] \
        [tcl::mathfunc::max {*}$gate_moves] $gate_kept]
}

# Macros must lie inside the core on the manufacturing grid, facing R0 or MX, apart from each other
source flow/placement_checks.tcl
lappend failures {*}[macro_problems $block]

# Every supply pin must be on a supply net. The timing-driven mode keeps the buffers that its repair
# adds, whose supply pins are on no net until they are joined here (route-10: 25,346 such pins).
global_connect
set floating [floating_supply_pins $block]
if {$floating} {
    lappend failures "$floating supply pins are on no net"
}

# Report the chains, which detailed placement and the scan shift simulation read
set report [open $flow_dir/reports/5_gplace.rpt w]
puts $report [join $chain_report \n]
puts $report "checks: [expr {[llength $failures] ? [join $failures {; }] : {all passed}}]"
close $report
puts [exec cat $flow_dir/reports/5_gplace.rpt]

write_db $flow_dir/5_gplace.odb
if {[llength $failures]} {
    error "globally placed design fails: [join $failures {; }]"
}
