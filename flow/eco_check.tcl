# Funchal-SDE timing of one mode and corner on extracted wires
source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# Load one corner alone, as sign-off does: with both loaded, the divided clock gets the slow
# corner's latency at the fast corner too
read_db $flow_dir/$stage.odb
foreach lib [concat $cell_libs($corner) $pad_libs($corner) $sram_libs($corner)] {
    read_liberty $lib
}
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $flow_dir/$stage.$corner.spef

# Sort every endpoint's worst slack into its check: recovery and removal end on a flop's reset pin
set report [open $flow_dir/reports/${stage}_${mode}_$corner.tsv w]
foreach delay {max min} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        if {[string match */RESET_B $pin]} {
            set check [expr {$delay eq "max" ? "recovery" : "removal"}]
        } else {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
        }
        lappend ends [list $check $slack $pin]
    }
    foreach check [expr {$delay eq "max" ? {setup recovery} : {hold removal}}] {
        set wns 1e9
        set tns 0.0
        set failing 0
        set listed {}
        foreach end [lsort -real -index 1 [lsearch -all -inline -index 0 $ends $check]] {
            lassign $end - slack pin
            set wns [expr {min($wns, $slack)}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
            if {[llength $listed] < 10} {
                lappend listed $end
            }
        }
        puts $report [format "%s\t%s\t%.3f\t%.3f\t%d" summary $check $wns $tns $failing]
        foreach end $listed {
            lassign $end - slack pin
            puts $report [format "%s\t%s\t%.3f\t%s" end $check $slack $pin]
        }
        puts [format "timing %s %s %s: %s wns %.3f tns %.3f, %d failing" $stage $mode $corner $check $wns $tns $failing]
    }
}
close $report

# Count the pins over a slew or capacitance limit. The pads and ports are left out, since their board
# side is held to the pad's tables, as sign-off does.
set report [open $flow_dir/reports/${stage}_${mode}_$corner.tsv a]
foreach {check option} {slew -max_slew capacitance -max_capacitance} {
    utl::teeStringBegin
    report_check_types $option -violators -digits 4
    set text [utl::teeStringEnd]
    set worst 0.0
    set over 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-?[0-9.eE+-]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            continue
        }
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $object] ref_name]]} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        incr over
        if {$over <= 10} {
            puts $report [format "end\t%s\t%s\t%s" $check $slack $pin]
        }
    }
    puts $report [format "summary\t%s\t%s\t0.000\t%d" $check $worst $over]
    puts [format "electrical %s %s %s: %s %d pins over, worst %s" $stage $mode $corner $check $over $worst]
}
close $report
