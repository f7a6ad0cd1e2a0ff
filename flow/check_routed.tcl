# Funchal-SDE: every signal net of a routed database has a wire. Fails on the first database that
# leaves one open, as route-9's second clean-up run did (196 new cells' nets without a wire).
source flow/settings.tcl
set stage $::env(CHECK_STAGE)
read_db $flow_dir/$stage.odb
utl::teeStringBegin
set routed [design_is_routed -verbose]
set route_log [utl::teeStringEnd]
set open_nets [regexp -all -line {is not routed} $route_log]
puts "routed check: $stage, $open_nets nets not routed"
if {!$routed} {
    error "$stage leaves [expr {max($open_nets, 1)}] nets not routed"
}
