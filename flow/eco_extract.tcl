# Funchal-SDE extraction of the routed database for the clean-up stage
source flow/settings.tcl
read_db $flow_dir/8_droute.odb

# Extract in a session of its own, because extraction drops the router's patches from the
# database in memory, and the clean-up stage writes its database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/8_droute.spef

if {![file exists $flow_dir/8_droute.spef] || [file size $flow_dir/8_droute.spef] == 0} {
    error "$flow_dir/8_droute.spef was not written"
}
