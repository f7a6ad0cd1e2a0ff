# Funchal-SDE pinout
source flow/settings.tcl
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set run [expr {[info exists ::env(VIEW_RUN)] ? $::env(VIEW_RUN) : "unnamed"}]

proc centre {box microns} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# List every pad cell with the port or supply that it carries and the bond pad in front of it
set rows {}
set signal_pads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set name [$inst getName]
    set supply [lsearch -exact $supply_masters $master]
    if {$supply > 0} {
        set pin [string tolower [lindex $supply_masters [expr {$supply - 1}]]]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "$name has no net on its $pin pin"
        }
        set signal [$net getName]
        set direction [string map {POWER power GROUND ground} [$net getSigType]]
        if {$direction ni {power ground}} {
            error "$name carries $signal, which is neither a power nor a ground net"
        }
    } else {
        set net [[$inst findITerm pad] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            error "$name reaches no single port"
        }
        set port [lindex [$net getBTerms] 0]
        set signal [$port getName]
        set direction [string tolower [$port getIoType]]
        incr signal_pads
    }

    # Take the side from the nearest die edge
    lassign [centre [$inst getBBox] $microns] x y
    set distances [list \
        west [expr {$x - [$die xMin] / double($microns)}] \
        east [expr {[$die xMax] / double($microns) - $x}] \
        south [expr {$y - [$die yMin] / double($microns)}] \
        north [expr {[$die yMax] / double($microns) - $y}]]
    set side west
    foreach {edge distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $edge
        }
    }

    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        error "$name has no bond pad"
    }
    lassign [centre [$bond getBBox] $microns] bond_x bond_y
    set offset [expr {$side in {west east} ? $bond_y : $bond_x}]

    # Order the ring clockwise from the south end of the west side
    set along [expr {$side in {west north} ? $offset : -$offset}]
    set key [expr {[lsearch {west north east south} $side] * 10000.0 + $along}]
    lappend rows [list $key $side $offset $bond_x $bond_y $signal $direction $master $name]
}

# Check that every signal port has its pad
set signal_ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL"} {
        incr signal_ports
    }
}
if {!$signal_pads || $signal_pads != $signal_ports} {
    error "$signal_pads signal pads for $signal_ports signal ports"
}

# Write the table in ring order
file mkdir $view_dir
set output [open $view_dir/pinout.csv w]
puts $output "# Funchal-SDE pinout of run $run, written by flow/pinout.tcl from its final database"
puts $output "# ring: clockwise from the south end of the west side; x_um, y_um: bond pad centre from the die's south-west corner"
puts $output "# offset_um: bond pad centre from the west edge on the north and south sides, from the south edge on the west and east sides"
puts $output "ring,side,offset_um,x_um,y_um,net,direction,cell,instance"
set ring 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row key side offset bond_x bond_y signal direction master name
    incr ring
    puts $output [format "%d,%s,%.3f,%.3f,%.3f,%s,%s,%s,%s" $ring $side $offset $bond_x $bond_y $signal $direction $master $name]
}
close $output
puts "pinout: $ring pads in $view_dir/pinout.csv"
