# Funchal-SDE Liberty view of one corner
source flow/settings.tcl
set corner $::env(CORNER)
if {![info exists cell_libs($corner)]} {
    error "no Liberty files for corner $corner"
}

# Load one corner alone: with several loaded, the fast view gets the slow clock-to-output
read_db $flow_dir/final.odb
foreach lib [concat $cell_libs($corner) $pad_libs($corner) $sram_libs($corner)] {
    read_liberty $lib
}
read_spef $view_dir/funchal_$corner.spef

# Read the functional constraints without the board's driving cell, whose delay
# write_timing_model would otherwise add to every arc of the model
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# Keep the source latency out of the model
set_clock_latency -source 0 [all_clocks]

set library $view_dir/funchal_$corner.lib
write_timing_model -library_name funchal_$corner -cell_name funchal $library
if {![file exists $library] || ![regexp {cell *\( *"?funchal"? *\)} [exec cat $library]]} {
    error "$library was not written"
}
puts "timing model: $library"
