# Funchal-SDE final database
source flow/open.tcl

# The last round of the clean-up stage (a trial folder with more rounds names its last in FINAL_INPUT)
set routed $flow_dir/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "8_eco6"}].odb
if {![file exists $routed]} {
    error "$routed is missing"
}
read_db $routed
set block [ord::get_db_block]

# Join the cells that routing added to the supplies
global_connect

# Check that every instance has its place
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] instances are not placed, [lindex $unplaced 0] first"
}

# Find the masters that carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $physical_only_types {
            if {[string match $pattern [$master getType]]} {
                lappend physical_only [$master getName]
                break
            }
        }
    }
}
puts "leaving [llength $physical_only] physical-only masters out of the netlist"

# Write the database, the DEF and the netlist
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $physical_only $flow_dir/final.v

# Check the outputs
foreach output {final.odb final.def final.v} {
    if {![file exists $flow_dir/$output] || [file size $flow_dir/$output] == 0} {
        error "$flow_dir/$output was not written"
    }
}
set netlist [open $flow_dir/final.v]
set text [read $netlist]
close $netlist
if {![regexp -line {^module funchal\M} $text]} {
    error "$flow_dir/final.v holds no module funchal"
}
puts "final: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
