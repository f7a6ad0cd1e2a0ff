# Placed database with one SRAM on its side and one cell off its supply
source flow/open.tcl
source flow/placement_checks.tcl
set placed [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "5_place"}]
read_db $flow_dir/$placed.odb
set block [ord::get_db_block]

# Turn the first SRAM to R90, and fix it again
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to R90"
        break
    }
}

# Take the first standard cell's VDD pin off its net
foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {[[$inst getMaster] isCore] && $iterm ne "NULL"} {
        $iterm disconnect
        puts "took VDD of [$inst getName] off its net"
        break
    }
}

# Run the placement stages' checks on the damaged copy, which is never written
set failures [macro_problems $block]
set floating [floating_supply_pins $block]
if {$floating} {
    lappend failures "$floating supply pins are on no net"
}
puts "checks: [expr {[llength $failures] ? [join $failures {; }] : {all passed}}]"
if {[llength $failures]} {
    error "damaged design fails: [join $failures {; }]"
}
