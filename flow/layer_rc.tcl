# Funchal-SDE wire parasitics for estimates

# Scale the platform's wire and layer values to the kit's extraction, and the capacitance to each
# corner as sign-off does. Vias take the technology LEF's resistance, which extraction uses.
set handle [open $platform/setRC.tcl]
set platform_rc [read $handle]
close $handle
set rc_corners [expr {[info exists rc_corner] ? [list $rc_corner] : $corner_names}]
foreach line [split $platform_rc \n] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
    }
    if {![regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance] || ![regexp -- {-resistance\s+(\S+)} $arguments -> resistance]} {
        continue
    }
    set fit [expr {$command eq "set_wire_rc" ? "wire" : "layer"}]
    foreach corner $rc_corners {
        set values [list -resistance [expr {$resistance * $estimate_res_fit($fit)}] \
            -capacitance [expr {$capacitance * $estimate_cap_fit($fit) * $wire_cap_scale($corner)}]]
        regsub -all -- {-(resistance|capacitance)\s+\S+} $arguments {} others
        if {[info exists rc_corner]} {
            $command {*}$others {*}$values
        } else {
            $command {*}$others {*}$values -corner $corner
        }
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        foreach corner $rc_corners {
            if {[info exists rc_corner]} {
                set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
            } else {
                set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $corner
            }
        }
    }
}
