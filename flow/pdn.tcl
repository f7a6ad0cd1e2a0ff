# Funchal-SDE power grid
source flow/open.tcl
read_db $flow_dir/3_scan.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: a ring on the two top metals, joined to the VDD and VSS pads, a TopMetal1 (vertical)
# and TopMetal2 (horizontal) mesh, and Metal1 rails along the rows
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across each macro's upright Metal4 VDD!, VDDARRAY! and VSS! pins, joined
# to the TopMetal1 mesh above. A pair of straps every macro_strap_pitch leaves most Metal5 tracks
# over the macros to signals.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing $macro_strap_spacing -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Join the supply pads to the core ring. pdngen's own pad connection needs pins on the pad edge that
# faces the core, which these pads lack, so draw the straps here and let pdngen add the vias.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Find a net's core ring segment on one side
proc ring_segment {block core net side} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set upright [expr {[$box getDY] > [$box getDX]}]
            switch $side {
                west  { set hit [expr {$upright && [$box xMax] <= [$core xMin]}] }
                east  { set hit [expr {$upright && [$box xMin] >= [$core xMax]}] }
                south { set hit [expr {!$upright && [$box yMax] <= [$core yMin]}] }
                north { set hit [expr {!$upright && [$box yMin] >= [$core yMax]}] }
            }
            if {$hit} {
                return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    error "$net has no ring segment on the $side side"
}

# Largest stretch of lo..hi along the side that no shape of another supply net crosses on the layer
proc free_span {block layer net lo hi across_lo across_hi along_x margin} {
    set blocked {}
    foreach other {VDD VSS} {
        if {$other eq $net} {
            continue
        }
        foreach swire [[$block findNet $other] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$along_x} {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] a1 a2 c1 c2
                } else {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] a1 a2 c1 c2
                }
                if {$c1 < $across_hi && $across_lo < $c2 && $a1 < $hi && $lo < $a2} {
                    lappend blocked [list [expr {$a1 - $margin}] [expr {$a2 + $margin}]]
                }
            }
        }
    }
    set best {}
    set start $lo
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $hi $hi]]] {
        lassign $span b1 b2
        if {$b1 > $start && ($best eq "" || $b1 - $start > [lindex $best 1] - [lindex $best 0])} {
            set best [list $start [expr {min($b1, $hi)}]]
        }
        set start [expr {max($start, $b2)}]
    }
    return $best
}

# Ends of a strap finger (lo..hi along the side) moved onto a shape of the finger's own net on the
# layer when the two lie less than margin apart: route-8's GDS had a TopMetal2 notch of 0.32 um
# (rule TM2.b, 2.0 um) between a west VDD pad's finger and the VDD mesh stripe beside it
proc close_own_gap {block layer net lo hi across_lo across_hi along_x margin} {
    set across_lo_n [expr {min($across_lo, $across_hi)}]
    set across_hi_n [expr {max($across_lo, $across_hi)}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {$along_x} {
                lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] a1 a2 c1 c2
            } else {
                lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] a1 a2 c1 c2
            }
            if {!($c1 < $across_hi_n && $across_lo_n < $c2)} {
                continue
            }
            if {$a1 > $hi && $a1 - $hi < $margin} {
                set hi $a1
            }
            if {$a2 < $lo && $lo - $a2 < $margin} {
                set lo $a2
            }
        }
    }
    return [list $lo $hi]
}

# Draw a strap from each supply pad to its ring segment: VDD on TopMetal2 from the pad's TopMetal2
# pin, VSS on TopMetal1 from its TopMetal1 rail, which lies on the pad's inner edge
set joins 0
set finger_count 0
foreach {master net pin layer_name} {
    sg13g2_IOPadVdd VDD vdd TopMetal2
    sg13g2_IOPadVss VSS vss TopMetal1
} {
    set layer [$tech findLayer $layer_name]
    set height [[[ord::get_db] findMaster $master] getHeight]

    # The pin's extent along the pad and its depth from the pad's inner edge
    foreach mpin [[[[ord::get_db] findMaster $master] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq $layer && [$shape yMin] > $height / 2} {
                set along [list [$shape xMin] [$shape xMax]]
                set depth [expr {$height - [$shape yMin]}]
            }
        }
    }
    set margin [expr {round(2.0 * $microns)}]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] >= [$core yMax]} {
            set side north
        } elseif {[$box yMax] <= [$core yMin]} {
            set side south
        } elseif {[$box xMax] <= [$core xMin]} {
            set side west
        } else {
            set side east
        }
        # VSS pads on the west and east sides are joined by pdngen over the pad
        if {$net eq "VSS" && $side in {west east}} {
            continue
        }
        lassign [ring_segment $block $core $net $side] r1 r2 r3 r4
        switch $side {
            north {
                set across [list $r2 [expr {[$box yMin] + $depth}]]
                set extent [list [expr {[$box xMin] + [lindex $along 0]}] [expr {[$box xMin] + [lindex $along 1]}]]
            }
            south {
                set across [list [expr {[$box yMax] - $depth}] $r4]
                set extent [list [expr {[$box xMin] + [lindex $along 0]}] [expr {[$box xMin] + [lindex $along 1]}]]
            }
            west {
                set across [list [expr {[$box xMax] - $depth}] $r3]
                set extent [list [expr {[$box yMin] + [lindex $along 0]}] [expr {[$box yMin] + [lindex $along 1]}]]
            }
            east {
                set across [list $r1 [expr {[$box xMin] + $depth}]]
                set extent [list [expr {[$box yMin] + [lindex $along 0]}] [expr {[$box yMin] + [lindex $along 1]}]]
            }
        }
        set along_x [expr {$side in {north south}}]
        set span [free_span $block $layer $net {*}$extent {*}$across $along_x $margin]
        if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 10 * $microns} {
            error "[$inst getName] has no room for a strap to the $net ring"
        }
        # Split the strap into fingers no wider than the kit allows for unslotted top metal
        lassign $span s1 s2
        set gap [expr {round($strap_finger_gap * $microns)}]
        set fingers [expr {int(ceil(double($s2 - $s1 + $gap) / ($strap_finger_width * $microns + $gap)))}]
        set finger [expr {($s2 - $s1 - ($fingers - 1) * $gap) / $fingers}]
        set finger [expr {$finger - $finger % 10}]
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        for {set k 0} {$k < $fingers} {incr k} {
            set f1 [expr {$s1 + $k * ($finger + $gap)}]
            set f2 [expr {$f1 + $finger}]
            lassign [close_own_gap $block $layer $net $f1 $f2 {*}$across $along_x $margin] f1 f2
            if {$along_x} {
                odb::dbSBox_create $swire $layer $f1 [lindex $across 0] $f2 [lindex $across 1] STRIPE
            } else {
                odb::dbSBox_create $swire $layer [lindex $across 0] $f1 [lindex $across 1] $f2 STRIPE
            }
        }
        incr joins
        incr finger_count $fingers
    }
}

# Add the vias where the straps cross their own ring
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name pad_joins -existing
add_pdn_connect -grid pad_joins -layers {TopMetal1 TopMetal2}
pdngen

# pdngen also joins the two top metals of each supply pad's bond pad, whose pin covers every metal,
# with a 70 um square array of TopVia2. The kit's recommended rules allow no TopVia2 under a pad
# opening (Pad.kR) and ask for a wide TopMetal1 enclosure there (Pad.gR): route-8's GDS had 9,367
# and 1,164 such markers at the ten core supply pads. The bond pad cell joins its own metals with
# its own vias, so these arrays are taken out again.
set bond_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend bond_boxes [$inst getBBox]
    }
}
set pad_vias 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach box $bond_boxes {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    odb::dbSBox_destroy $sbox
                    incr pad_vias
                    break
                }
            }
        }
    }
}
if {$pad_vias != 10} {
    error "expected a via array on each of the ten core supply pads' bond pads, found $pad_vias"
}

# Report the grid
set report [open $flow_dir/reports/4_pdn.rpt w]
foreach net {VDD VSS} {
    set wires 0
    foreach swire [[$block findNet $net] getSWires] {
        incr wires [llength [$swire getWires]]
    }
    puts $report "$net: $wires special wire shapes"
}
puts $report "supply pad straps to the core ring: $joins drawn here in $finger_count fingers of at most $strap_finger_width um, the west and east VSS pads by pdngen"
puts $report "core mesh: TopMetal1 and TopMetal2 $mesh_width um every $mesh_pitch um"
puts $report "supply bond pads: $pad_vias via arrays taken out from under the pad openings"
puts $report "SRAM straps: Metal5 $macro_strap_width um, VDD and VSS $macro_strap_spacing um apart, every $macro_strap_pitch um"
close $report
puts [exec cat $flow_dir/reports/4_pdn.rpt]

write_db $flow_dir/4_pdn.odb
