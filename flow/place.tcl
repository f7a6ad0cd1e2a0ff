# Funchal-SDE detailed placement
source flow/open.tcl
read_db $flow_dir/5_gplace.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set failures {}

# Read the functional constraints again, since the database holds none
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

# Take the chains from global placement's report
set handle [open $flow_dir/reports/5_gplace.rpt]
set chain_report [lsearch -all -inline -regexp [split [read $handle] \n] {^chain \d+:}]
close $handle

# Give the pins of each tie net one tie cell for each group of nearby pins
proc share_tie_cells {block master_name port tile fanout} {
    set master [[ord::get_db] findMaster $master_name]
    set step [expr {round($tile * [$block getDbUnitsPerMicron])}]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend ties $inst
        }
    }
    set count 0
    foreach tie $ties {
        set net [[$tie findITerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            error "tie net [$net getName] reaches a port"
        }

        # Sort the pins by tile, in the order of their cells' positions
        set tiles [dict create]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie} {
                lassign [[$iterm getInst] getLocation] x y
                lappend pins [list $x $y $iterm]
            }
        }
        foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
            lassign $pin x y iterm
            dict lappend tiles "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y $iterm]
        }

        # Take pins of a tile onto a new tie cell at their centre, up to the fanout limit. An SRAM pin
        # counts twice, because global routing puts an antenna diode beside every SRAM input.
        dict for {key tile_pins} $tiles {
            set groups {}
            set group {}
            set load 0
            foreach pin $tile_pins {
                set weight [expr {[[[[lindex $pin 2] getInst] getMaster] isBlock] ? 2 : 1}]
                if {$load + $weight > $fanout} {
                    lappend groups $group
                    set group {}
                    set load 0
                }
                lappend group $pin
                incr load $weight
            }
            lappend groups $group
            foreach group $groups {
                set name tie_[string tolower $port]_$count
                set group_net [odb::dbNet_create $block ${name}_net]
                set group_tie [odb::dbInst_create $block $master $name]
                [$group_tie findITerm $port] connect $group_net
                set sum_x 0
                set sum_y 0
                foreach pin $group {
                    lassign $pin x y iterm
                    incr sum_x $x
                    incr sum_y $y
                    $iterm disconnect
                    $iterm connect $group_net
                }
                $group_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $group_tie setPlacementStatus PLACED
                incr count
            }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    return $count
}
foreach tie [list $tie_low $tie_high] {
    set made [share_tie_cells $block {*}$tie $tie_tile $tie_fanout]
    puts "tie cells: $made [lindex $tie 0]"
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    lappend failures "check_placement failed"
}

# Macros must lie inside the core on the manufacturing grid, facing R0 or MX, apart from each other
source flow/placement_checks.tcl
lappend failures {*}[macro_problems $block]

# Every supply pin must be on a supply net, and each core supply must form one grid
global_connect
set floating [floating_supply_pins $block]
if {$floating} {
    lappend failures "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# Report timing at the slow corner before the clock tree, with ideal clocks
estimate_parasitics -placement
set report [open $flow_dir/reports/5_place.rpt w]
puts $report [join $chain_report \n]
close $report
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    >> $flow_dir/reports/5_place.rpt
report_tns -digits 3 >> $flow_dir/reports/5_place.rpt
report_wns -digits 3 >> $flow_dir/reports/5_place.rpt
set report [open $flow_dir/reports/5_place.rpt a]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report [format "utilization %.2f %%" [expr {100 * $cell_area / $core_area}]]
puts $report "checks: [expr {[llength $failures] ? [join $failures {; }] : {all passed}}]"
close $report
puts [exec tail -4 $flow_dir/reports/5_place.rpt]

write_db $flow_dir/5_place.odb
if {[llength $failures]} {
    error "placed design fails: [join $failures {; }]"
}
