# Funchal-SDE constraint check of one mode on the placed design
source flow/open.tcl
set placed [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "5_place"}]
read_db $flow_dir/$placed.odb
set mode $::env(MODE)
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/$mode.sdc"}]

# Count every warning while reading the SDC as a constraint that matches nothing
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $sdc_log]

# List the unconstrained endpoints, leaving out the ports that carry a clock
source flow/layer_rc.tcl
estimate_parasitics -placement
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set loose {}
set listing 0
foreach line [split $setup_log \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        if {$name ni $sources} {
            lappend loose $name
        }
    } else {
        set listing 0
    }
}

set handle [open $flow_dir/reports/6_unconstrained_$mode.txt w]
puts -nonewline $handle [join [lsort -unique $loose] \n]
close $handle
puts "mode $mode: $unmatched SDC warnings, [llength $loose] unconstrained endpoints"
if {$unmatched} {
    error "$sdc names objects that the placed design lacks"
}
