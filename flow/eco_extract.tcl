# Funchal-SDE extraction of a routed database
source flow/settings.tcl
set stage $::env(EXTRACT_STAGE)
read_db $flow_dir/$stage.odb

# Extract in a session of its own, because extraction drops the router's patches from the
# database in memory, and the clean-up stage writes its database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/$stage.spef
if {![file exists $flow_dir/$stage.spef] || [file size $flow_dir/$stage.spef] == 0} {
    error "$flow_dir/$stage.spef was not written"
}

# Scale the wire capacitance for each corner as sign-off does, through the file's capacitance unit
set handle [open $flow_dir/$stage.spef]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "$flow_dir/$stage.spef has no capacitance unit of 1 PF in its header"
}
foreach corner $corner_names {
    exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $wire_cap_scale($corner) PF/" $flow_dir/$stage.spef > $flow_dir/$stage.$corner.spef
    puts "extraction: $flow_dir/$stage.$corner.spef, wire capacitance x$wire_cap_scale($corner)"
}
