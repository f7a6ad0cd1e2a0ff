# Funchal-SDE floorplan
source flow/open.tcl

read_verilog $flow_dir/synth.v
link_design funchal
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Strip the buffers that ABC leaves, but never a pad, whose Liberty function is a buffer's too
set abc_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend abc_buffers [$inst getName]
    }
}
if {[llength $abc_buffers]} {
    remove_buffers {*}$abc_buffers
}

# Sum standard cell and SRAM area, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        if {[dict exists $scan_flops [$master getName]]} {
            set twin_master [$db findMaster [dict get $scan_flops [$master getName]]]
            set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $microns / $microns}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# Count a tie cell for every tie_fanout pins that a tie cell drives, as placement shares them out
set tie_master [$db findMaster [lindex $tie_high 0]]
set tie_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / $microns / $microns}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 2}]
            set cell_area [expr {$cell_area + max(ceil(double($loads) / $tie_fanout) - 1, 0) * $tie_area}]
        }
    }
}

# Take the frozen square core. Its side must be a whole number of rows and of sites at once
# (a multiple of 30.24 um here), so that the core is exactly square on both grids. The margin
# holds the core ring, the pad cells, the bond pads and the seal ring offset.
set row_height [expr {double([[$db findMaster sg13g2_inv_1] getHeight]) / $microns}]
set site_width [expr {double([[$db findMaster sg13g2_inv_1] getWidth]) / $microns}]
set grid_step $row_height
while {abs($grid_step / $site_width - round($grid_step / $site_width)) > 1e-6} {
    set grid_step [expr {$grid_step + $row_height}]
}
set steps [expr {$core_side / $grid_step}]
if {abs($steps - round($steps)) > 1e-6} {
    error "core side $core_side um is not a multiple of the $grid_step um grid step"
}
set core_height $core_side
set core_width $core_height
set die_side [expr {ceil($core_height + 2 * ($core_ring_space + $io_length + $bondpad_size + $sealring_offset))}]
set core_left [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_bottom [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]
set core_right [format %.3f [expr {$core_left + $core_width}]]
set core_top [format %.3f [expr {$core_bottom + $core_height}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list [format %.3f $core_left] [format %.3f $core_bottom] $core_right $core_top]

# Lay tracks on the cells' own grid for Metal1 to Metal5; the platform's pitches miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# Place the pad ring
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
set io_offset [expr {$bondpad_size + $sealring_offset}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set supply_pads {}
foreach {kind master} $supply_masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    dict set supply_pads $kind [lsort -dictionary $found]
}

# Spread each side's pads evenly, so that a filler stands between every two of them
set side_length [expr {$die_side - 2 * ($io_offset + $io_length)}]
set pad_width [expr {double([[$db findMaster sg13g2_IOPadIn] getWidth]) / $microns}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
    set pitch [expr {$side_length / [llength $pads($side)]}]
    set index 0
    foreach name $pads($side) {
        set kind [string trimright $name 0123456789]
        if {[dict exists $supply_pads $kind]} {
            # Prefer the supply pad whose name tells its side, or its number for the fifth pair
            set queue [dict get $supply_pads $kind]
            if {![llength $queue]} {
                error "no $kind pad is left for the $side side"
            }
            set number [string range $name [string length $kind] end]
            set pattern [expr {$number eq "" ? [dict get $supply_side_names $side] : "*$number"}]
            set choice [lsearch -glob $queue $pattern]
            set choice [expr {$choice < 0 ? 0 : $choice}]
            set inst [lindex $queue $choice]
            dict set supply_pads $kind [lreplace $queue $choice $choice]
        } else {
            set inst [pad_of_port $block $name]
        }
        set offset [expr {$io_offset + $io_length + ($index + 0.5) * $pitch - $pad_width / 2}]
        place_pad -row $row -location [format %.0f $offset] $inst
        incr index
    }
}
dict for {kind queue} $supply_pads {
    if {[llength $queue]} {
        error "$kind pads [join $queue] have no place on the ring"
    }
}

# Join the pad ring, the cells and the SRAMs to the supplies before the ring is closed by abutment
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_filler
}
connect_by_abutment
set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# Move each signal port from the bond pad's top metal to the Metal5 shape of its pad cell's outer
# pin, so that no signal lies above Metal5
set metal5 [[$db getTech] findLayer Metal5]
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    # The outer pin has the same rectangle on every metal, so its bounding box is the Metal5 shape
    set pad [$block findInst [pad_of_port $block [$port getName]]]
    set box [[$pad findITerm pad] getBBox]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# Place the SRAMs in the bands of the data flow
proc macro_named {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] SRAMs match $pattern"
    }
    return [lindex $found 0]
}

set core_box [$block getCoreArea]
set left [expr {double([$core_box xMin]) / $microns}]
set bottom [expr {double([$core_box yMin]) / $microns}]
set right [expr {double([$core_box xMax]) / $microns}]
set top [expr {double([$core_box yMax]) / $microns}]
set middle_x [expr {($left + $right) / 2}]
set middle_y [expr {($bottom + $top) / 2}]

set placed {}
foreach {role pattern orientation} $macros {
    set inst [macro_named $block $pattern]
    set width [expr {double([[$inst getMaster] getWidth]) / $microns}]
    set height [expr {double([[$inst getMaster] getHeight]) / $microns}]
    dict set placed $role [list $inst $width $height $orientation]
}

proc size_of {placed role} {
    lassign [dict get $placed $role] inst width height
    return [list $width $height]
}

# North and south bands: delay lines beside the pixel strip, records across a channel from them
lassign [size_of $placed delay0] delay_width delay_height
lassign [size_of $placed record0] record_width record_height
set delay_top [expr {$top - $strip_height}]
set record_top [expr {$delay_top - $delay_height - $channel_height}]
set delay_bottom [expr {$bottom + $strip_height}]
set record_bottom [expr {$delay_bottom + $delay_height + $channel_height}]
set west_edge [expr {$middle_x - $trunk_gap / 2}]
set east_edge [expr {$middle_x + $trunk_gap / 2}]

set location(delay0) [list [expr {$west_edge - $delay_width}] [expr {$delay_top - $delay_height}]]
set location(delay1) [list $east_edge [expr {$delay_top - $delay_height}]]
set location(record0) [list [expr {$west_edge - $record_width}] [expr {$record_top - $record_height}]]
set location(record1) [list $east_edge [expr {$record_top - $record_height}]]
set location(record2) [list [expr {$west_edge - $record_width}] $record_bottom]
set location(record3) [list $east_edge $record_bottom]
set location(delay2) [list [expr {$west_edge - $delay_width}] $delay_bottom]
set location(delay3) [list $east_edge $delay_bottom]

# Middle band: background pair at the west edge, gate table pair near the east edge, each facing its
# own channel. The gate table channel is open at both ends (see settings.tcl).
lassign [size_of $placed bg_stats] background_width background_height
lassign [size_of $placed gate_table0] table_width table_height
set location(bg_stats) [list $left [expr {$middle_y + $channel_height / 2}]]
set location(bg_mask) [list $left [expr {$middle_y - $channel_height / 2 - $background_height}]]
set table_x [expr {$right - $table_edge_gap - $table_width}]
set location(gate_table0) [list $table_x [expr {$middle_y + $table_channel_height / 2}]]
set location(gate_table1) [list $table_x [expr {$middle_y - $table_channel_height / 2 - $table_height}]]

# Round each corner down onto the site and row grid, which keeps the east macros inside the core
dict for {role entry} $placed {
    lassign $entry inst width height orientation
    lassign $location($role) x y
    set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
    set y [expr {$bottom + floor(($y - $bottom) / $row_height + 1e-6) * $row_height}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
    odb::dbBox_create $inst [expr {round($halo * $microns)}] [expr {round($halo * $microns)}] \
        [expr {round($halo * $microns)}] [expr {round($halo * $microns)}]
    $inst setPlacementStatus FIRM
}

# Keep cells out of the halos by cutting the rows there
cut_rows -halo_width_x $halo -halo_width_y $halo

# Report the outline
set report [open $flow_dir/reports/2_floorplan.rpt w]
puts $report "standard cells [format %.0f $cell_area] um2 with scan twins, SRAMs [format %.0f $macro_area] um2"
puts $report "core [format %.2f $core_width] x [format %.2f $core_height] um at ([format %.2f $core_left], [format %.2f $core_bottom]), die [format %.0f $die_side] um square"
puts $report "utilization at sizing [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]] %"
dict for {role entry} $placed {
    lassign $entry inst
    set box [$inst getBBox]
    puts $report [format "%-12s %-40s %s %8.2f %8.2f" $role [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
}
close $report
puts [exec cat $flow_dir/reports/2_floorplan.rpt]

write_db $flow_dir/2_floorplan.odb
