# Write the placed netlist for the scan shift simulation
source flow/open.tcl
set placed [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "5_place"}]
read_db $flow_dir/$placed.odb
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $flow_dir/$placed.v
