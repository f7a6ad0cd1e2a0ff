# Funchal-SDE: grouping of a clock net's sinks, for the clock tree stage and the clean-up stage
#
# A sink is a list {x y iterm} in database units; a keep-out is an SRAM's box with its halo,
# {x1 y1 x2 y2}.

# Each SRAM's box grown by the halo
proc sram_keepouts {block halo_dbu} {
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
        }
    }
    return $keepouts
}

# The first keep-out that the sinks' bounding box overlaps. No sink stands inside a keep-out (no rows
# there), so an overlap means that the sinks lie on two sides of the SRAM, or round its corner.
proc sram_between {sinks keepouts} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    foreach keepout $keepouts {
        lassign $keepout k1 k2 k3 k4
        if {$x2 > $k1 && $x1 < $k3 && $y2 > $k2 && $y1 < $k4} {
            return $keepout
        }
    }
    return {}
}

# Split the sinks into groups: first by the sides of an SRAM that lies between them, since the wire
# must go round the SRAM's end (run route-10: a leaf net of three register file header registers,
# 135 um from its buffer across the gate table's first SRAM, was routed 1.49 mm long, 546 fF, and its
# far register saw a 1,160 ps clock edge at the typical corner against 150); then by halving across
# the longer side until each group spans at most limit (database units), at most depth levels deep.
proc span_groups {sinks limit depth keepouts} {
    if {[llength $sinks] < 2 || $depth == 0} {
        return [list $sinks]
    }
    set keepout [sram_between $sinks $keepouts]
    if {$keepout ne ""} {
        lassign $keepout k1 k2 k3 k4
        set ys [lmap sink $sinks {lindex $sink 1}]
        if {[tcl::mathfunc::min {*}$ys] < $k2 && [tcl::mathfunc::max {*}$ys] > $k4} {
            set index 1
            set middle [expr {($k2 + $k4) / 2}]
        } else {
            set index 0
            set middle [expr {($k1 + $k3) / 2}]
        }
        set low {}
        set high {}
        foreach sink $sinks {
            if {[lindex $sink $index] < $middle} {
                lappend low $sink
            } else {
                lappend high $sink
            }
        }
        if {[llength $low] && [llength $high]} {
            return [concat [span_groups $low $limit [expr {$depth - 1}] $keepouts] \
                [span_groups $high $limit [expr {$depth - 1}] $keepouts]]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $limit [expr {$depth - 1}] $keepouts] \
        [span_groups [lrange $sorted $half end] $limit [expr {$depth - 1}] $keepouts]]
}

# Hang each group of sinks on a buffer of its own, like the net's driver, at the group's centre; the
# buffer's input joins the net. Returns the number of buffers made.
proc hang_groups {block driver net groups prefix counter_name} {
    upvar $counter_name counter
    set made 0
    foreach part $groups {
        set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}_$counter"]
        set leaf [odb::dbNet_create $block "${prefix}_net_$counter"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        set x 0
        set y 0
        foreach sink $part {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $leaf
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $buffer setPlacementStatus PLACED
        incr counter
        incr made
    }
    return $made
}
