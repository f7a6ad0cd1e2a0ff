# Funchal-SDE parasitic extraction
source flow/settings.tcl
read_db $flow_dir/final.odb

# Scale the capacitance alone for each view corner, with the flow's factors for slow and fast, because
# the kit's rules hold one nominal corner
set capacitance_scale [list slow $wire_cap_scale(slow) typ 1.0 fast $wire_cap_scale(fast)]

# Take the via resistances from the technology LEF, as sign-off does
set cut_layer ""
foreach line [split [exec cat $tech_lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
        set cut_layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "TYPE" && [lindex $words 1] ne "CUT"} {
        set cut_layer ""
    } elseif {$cut_layer ne "" && [lindex $words 0] eq "RESISTANCE"} {
        set ohms [string trimright [lindex $words 1] ";"]
        [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
        puts "extract: $cut_layer $ohms ohm a cut"
        set cut_layer ""
    }
}

# Extract once with the kit's nominal rules. This session writes no database, because extraction
# drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
file mkdir $view_dir
set nominal $view_dir/funchal_nominal.spef
write_spef $nominal
if {![file exists $nominal] || [file size $nominal] == 0} {
    error "$nominal was not written"
}

# Write each corner with its capacitance unit scaled
if {![regexp -line {^\*C_UNIT 1 PF$} [exec head -c 4000 $nominal]]} {
    error "$nominal has no C_UNIT line of 1 PF"
}
foreach {corner scale} $capacitance_scale {
    set output $view_dir/funchal_$corner.spef
    set unit [expr {$scale == 1.0 ? "1" : $scale}]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $nominal > $output
    if {![regexp -line "^\\*C_UNIT $unit PF\$" [exec head -c 4000 $output]]} {
        error "$output has no C_UNIT line of $unit PF"
    }
    puts "extract: $output, capacitance x$scale"
}
file delete $nominal
