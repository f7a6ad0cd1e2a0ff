# Funchal-SDE constraints of one mode for hand-off
source flow/open.tcl
set mode $::env(MODE)
if {$mode ni $mode_names} {
    error "unknown mode $mode"
}
read_db $flow_dir/final.odb
foreach corner $corner_names {
    read_spef -corner $corner $view_dir/funchal_$corner.spef
}

# Read the mode with the built tree, so that port budgets count from the real clock arrival
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*} $sdc_log warning]} {
    error "constraints/$mode.sdc: $warning"
}

set output $view_dir/funchal_$mode.sdc
write_sdc -no_timestamp -digits 4 $output
if {![file exists $output] || ![regexp {create_clock} [exec cat $output]]} {
    error "$output holds no clock"
}
puts "constraints: $output"
