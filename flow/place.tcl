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

# Spread the tie cells and repair slew, capacitance and fanout
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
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
