# Funchal-SDE clean-up of the routed database
source flow/open.tcl
source flow/eco_rounds.tcl

# The clean-up runs in rounds: the first (8_eco) on the detailed route and its extraction, each later
# one on the result of the round before and the extraction of that result. ECO_INPUT names the
# database, ECO_EXTRACTION its extraction and ECO_NAME the round, which prefixes every file it writes.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_droute"}]
set eco_extraction [expr {[info exists ::env(ECO_EXTRACTION)] ? $::env(ECO_EXTRACTION) : $eco_input}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "8_eco"}]
if {![dict exists $eco_unlock_radius $eco_name]} {
    error "settings.tcl gives no eco_unlock_radius for the round $eco_name"
}
puts "clean-up round $eco_name on $eco_input.odb with the extraction $eco_extraction"
read_db $flow_dir/$eco_input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/flow.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use

# Time on the extracted wires of each corner, which the extraction stage wrote from this database.
# Estimate every net first and read the extraction over it, so that each net that a repair adds or
# changes is estimated from its placement: with the extraction alone, such nets had no wires and
# the repairs sized their drivers as if unloaded (run route-7).
proc read_extraction {} {
    foreach corner $::corner_names {
        read_spef -corner $corner $::flow_dir/$::eco_extraction.$corner.spef
    }
}
read_extraction
estimate_parasitics -placement
read_extraction

# Worst setup and hold slack in ns, and the count of electrical misses
proc timing_summary {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [utl::teeStringEnd]
    return [list \
        [format %.3f [sta::worst_slack -corner slow -max]] \
        [format %.3f [sta::total_negative_slack -corner slow -max]] \
        [format %.3f [sta::worst_slack -corner fast -min]] \
        [format %.3f [sta::worst_slack -corner slow -min]] \
        [regexp -all -line {\(VIOLATED\)} $electrical]]
}
set before [timing_summary]
puts "before: setup wns slow [lindex $before 0] tns [lindex $before 1], hold wns fast [lindex $before 2]\
    slow [lindex $before 3], electrical misses [lindex $before 4]"

# Note each cell's master and place, and each net's pins, to find what the repairs touch
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Free the filler space
remove_fillers

# Lay the extraction again over every net whose pins are as they were before the stage's edits (their
# wires stay): the nets that changed keep the placement estimates of the last estimate_parasitics
proc lay_extraction {} {
    set changed [open $::flow_dir/${::eco_name}_changed_nets.txt w]
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
            puts $changed $name
        }
    }
    close $changed
    set detours [write_detours]
    foreach corner $::corner_names {
        puts [exec python3 flow/spef_subset.py $::flow_dir/$::eco_extraction.$corner.spef \
            $::flow_dir/${::eco_name}_changed_nets.txt $::flow_dir/${::eco_name}_unchanged.$corner.spef \
            $::flow_dir/${::eco_name}_detours.txt $::detour_ohm_per_um $::detour_pf_per_um($corner)]
        read_spef -corner $corner $::flow_dir/${::eco_name}_unchanged.$corner.spef
    }
    puts "clean-up: $detours changed nets estimated round an SRAM"
}

# A net whose pins lie on two sides of an SRAM is routed round the SRAM's end, far longer than its
# placement estimate. On route-11 the clean-up stage left a nand3_1 driving a single load 197 um away
# across the gate table's first SRAM; routed, the wire was 1.1 mm and 261 fF (3.58 ns slew), the
# worst path by 1.7 ns, while the repairs had read the net on its straight estimate. Each changed
# net of that kind is written with its detour, the shorter way round, for spef_subset.py, which
# lays a wire of that length over its estimate at each corner.
proc detour_extra {box keepouts} {
    lassign $box x1 y1 x2 y2
    set extra 0
    foreach keepout $keepouts {
        lassign $keepout k1 k2 k3 k4
        set around 0
        if {$y1 < $k2 && $y2 > $k4 && $x1 >= $k1 && $x2 <= $k3} {
            set around [expr {2 * min($x1 - $k1, $k3 - $x2)}]
        } elseif {$x1 < $k1 && $x2 > $k3 && $y1 >= $k2 && $y2 <= $k4} {
            set around [expr {2 * min($y1 - $k2, $k4 - $y2)}]
        }
        set extra [expr {max($extra, $around)}]
    }
    return $extra
}

proc write_detours {} {
    set names [open $::flow_dir/${::eco_name}_changed_nets.txt]
    set changed [split [string trim [read $names]] \n]
    close $names
    set out [open $::flow_dir/${::eco_name}_detours.txt w]
    set count 0
    foreach name $changed {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
            continue
        }
        set driver ""
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } else {
                lappend loads $pin
            }
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        set extra [detour_extra $box $::detour_keepouts]
        if {$extra <= 0} {
            continue
        }
        set length [expr {double([lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1] + $extra) \
            / $::microns}]
        puts $out [join [concat [list $name [format %.1f $length] $driver] $loads] \t]
        incr count
    }
    close $out
    return $count
}

# Detour wires take the estimates' signal wire values at each corner
source flow/clock_groups.tcl
set microns [$block getDbUnitsPerMicron]
set detour_keepouts [sram_keepouts $block [expr {round($halo * $microns)}]]
if {![regexp -line {^\s*set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> wire_res wire_cap]} {
    error "no signal wire values in the platform's RC file"
}
set detour_ohm_per_um [expr {$wire_res * 1000.0 * $estimate_res_fit(wire)}]
foreach corner $corner_names {
    set detour_pf_per_um($corner) [expr {$wire_cap * $estimate_cap_fit(wire) * $wire_cap_scale($corner)}]
}

# Give the clock sinks over the clock slew limit at the typical corner, on the extraction, buffers of
# their own: the sinks of one net that are over the limit are grouped by the sides of an SRAM between
# them and by span (flow/clock_groups.tcl), and each group hangs on a new buffer like the net's
# driver, whose input joins the net. On route-10's routed database 12 clock pins were over 150 ps at
# typical, the worst (1,160 ps) a register file header register across the gate table's first SRAM
# from the two others on its leaf net, whose routed wire went 1.49 mm round the SRAM row. The new
# buffers come before the repairs, so that setup and hold are repaired on the new arrivals.
set clock_scenes [sta::find_scenes $eco_clock_corner]
proc sink_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set value [string trim [$vertex slew_scenes_string $rf $::clock_scenes max 0 4]]
            if {![string is double -strict $value]} {
                error "unparsed slew '$value' at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}
sta::worst_slack -max
set clock_over {}
set clock_pins 0
foreach pin [all_registers -clock_pins] {
    incr clock_pins
    set slew [sink_slew $pin]
    if {$slew > $eco_clock_slew_limit} {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "clock pin $name is not in the database"
        }
        dict lappend clock_over [[$iterm getNet] getName] [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
        puts [format "clock slew: %s %.1f ps" $name [expr {$slew * 1000}]]
    }
}
if {$clock_pins == 0} {
    error "no clock pin found to check the clock slew"
}
# SRAM pins on a clock net that are over their own slew limit at any corner join them. The BIST clock
# pins are no register clock pins to the timer: on run eco3-2's result the background statistics
# SRAM's A_BIST_CLK and B_BIST_CLK, on a leaf net with two clock buffers, read 0.684 ns against
# their 0.6 ns limit at the slow corner, and the driver buffers below leave clock nets alone.
utl::teeStringBegin
report_check_types -max_slew -violators
set sram_slew_report [utl::teeStringEnd]
set sram_clock_pins 0
foreach line [split $sram_slew_report \n] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set listed 0
    if {[dict exists $clock_over [$net getName]]} {
        foreach sink [dict get $clock_over [$net getName]] {
            if {[lindex $sink 2] eq $iterm} {
                set listed 1
            }
        }
    }
    if {!$listed} {
        dict lappend clock_over [$net getName] [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
        incr sram_clock_pins
        puts "clock slew: SRAM pin $pin_name on clock net [$net getName] over its slew limit"
    }
}
puts "clock slew: $sram_clock_pins SRAM pins on clock nets over their slew limit"
set keepouts [sram_keepouts $block [expr {round($halo * 1000)}]]
set span_limit [expr {round($clock_leaf_span * 1000)}]
set clock_eco 0
set clock_nets 0
dict for {net_name sinks} $clock_over {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        puts "clock slew: net $net_name has no buffer driving it; left as it is"
        continue
    }
    incr clock_nets
    # The names carry the round: a later round that named its buffers clock_eco_N as the first round
    # did met the first round's names, and the database made no cell (run eco4-2's first start)
    hang_groups $block $driver $net [span_groups $sinks $span_limit 3 $keepouts] "clock_${eco_name}" clock_eco
}
puts "clock slew: [dict size $clock_over] nets with [llength [join [dict values $clock_over]]] pins over\
    $eco_clock_slew_limit ns at $eco_clock_corner of $clock_pins; $clock_eco buffers on $clock_nets nets"
global_connect
# The edits invalidate the parasitics of the nets they touch, and the resizer stopped on them
# (EST-0104, inconsistent parasitics state): estimate every net again and lay the extraction back
# over the unchanged ones
estimate_parasitics -placement
lay_extraction
puts [format "after the clock buffers: setup wns slow %.3f tns %.3f" [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max]]

# Repair slew, capacitance and fanout on the extracted wires, with margins so that weak drivers on
# long wires are caught below the limits, then setup within a pass budget, then
# hold. The dec_clk domain is left out of hold here, as in every two-corner session: the hold stage
# after the tree repaired it one corner at a time.
# The margins leave the nets on SRAM pins alone: on route-8 the stage buffered the gate table SRAMs'
# outputs for the margin, and the incremental route of those nets could not reach the crowded pin edge
# again (242 violations left, 226 of them at the gate table's pins). Nets on SRAM pins keep the
# repairs at the limits themselves, from the global routing stage, and setup and hold repairs below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set sram_net_list [get_nets -of_objects [get_pins $sram_pins]]
puts "clean-up: [llength $sram_net_list] nets on SRAM pins kept out of the repair with margins"
set_dont_touch $sram_net_list
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_touch $sram_net_list
repair_design

# Drive the nets that are still over a slew or capacitance limit on their extracted wires. The
# resizer finds such a net on its extraction but plans its repair on the net's straight placement
# estimate, and then reads it as mended: in the second round on release-1.0's result it reported
# none left, while at sign-off the o21ai_1 into the register file's gate_data_hi[13] still drove
# 373 fF at a 5.56 ns slew (a wire round the gate table's first SRAM), and the background SRAM's
# A_DOUT[14] drove 153 fF against its 64 fF limit. Each such net gets a buffer at its driver, strong
# enough for the extracted load, so that the driver sees only the buffer's input; the clean-up's
# legalization moves a buffer that lands in an SRAM's halo out of it. Pad pins, which sign-off holds
# to their tables' range, and clock nets, which the clock steps above handle, are left alone.
set electrical_report ""
if {$eco_name in $eco_drive_rounds} {
    estimate_parasitics -placement
    lay_extraction
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set electrical_report [utl::teeStringEnd]
} else {
    puts "clean-up: round $eco_name gives no driver buffers (eco_drive_rounds: $eco_drive_rounds)"
}
set driven_nets {}
foreach line [split $electrical_report \n] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    # The database escapes the brackets of a bus net's name, so a net is found from the timer's own
    # object, not by its name (the third round on release-1.0 missed every such net, the SRAM
    # outputs among them)
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK} || [dict exists $driven_nets [$db_net getName]]} {
        continue
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    dict set driven_nets [$db_net getName] $driver
}
# The new names start with a letter: eco3-1's names began with the round's number ("8_eco3_drive_..."),
# which is no Verilog name, and its final netlist did not compile
set driven 0
foreach {name driver} $driven_nets {
    set net [get_nets -quiet $name]
    set load [$net capacitance [sta::cmd_scene] max]
    set cell [expr {$load > $eco_drive_split ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        lassign [[$driver getInst] getLocation] x y
    }
    if {[catch {insert_buffer -buffer_cell $cell -net $name -location [list [expr {double($x) / $microns}] \
            [expr {double($y) / $microns}]] -buffer_name "drive_${eco_name}_$driven" -net_name "drive_net_${eco_name}_$driven"} message]} {
        puts "clean-up: no buffer on $name: $message"
        continue
    }
    puts [format "clean-up: %s on %s, driven by %s/%s, %.1f fF extracted" $cell $name \
        [[$driver getInst] getName] [[$driver getMTerm] getName] [expr {$load * 1e15}]]
    incr driven
}
if {$eco_name in $eco_drive_rounds} {
    puts "clean-up: $driven nets over a slew or capacitance limit on their extraction given a buffer at the driver"
    estimate_parasitics -placement
    lay_extraction
}

# Take out the hold delay cells on failing setup paths where every corner keeps its hold margin
# without them. On route-11 a dlygate4sd3_1 in front of gate lane 1's fa[11] added 1.04 ns at the slow
# corner to the worst setup path (-1.696 ns), while hold into that register had 0.509 ns at the fast
# corner, 0.381 ns of it the cell's own delay. The hold repair after the setup rounds puts back the
# delay that hold needs, where setup allows it.
set decision_port [get_ports {dec_data[*] dec_valid}]
set_false_path -hold -to $decision_port
set_false_path -hold -to [get_clocks dec_clk]
set delay_cells 0
set spare_cells {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/X]
    if {[get_property $output slack_max] >= 0} {
        continue
    }
    incr delay_cells
    set spare 1
    foreach corner $corner_names {
        set path [find_timing_paths -path_delay min -through $output -scenes [sta::find_scenes $corner]]
        if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
            continue
        }
        set arrivals {}
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals [get_full_name $input]]}]
        if {[get_property $path slack] - $delay < $hold_margin} {
            set spare 0
            break
        }
    }
    if {$spare && ![llength [[[$inst findITerm X] getNet] getBTerms]]} {
        lappend spare_cells [$inst getName]
    }
}
unset_path_exceptions -hold -to $decision_port
unset_path_exceptions -hold -to [get_clocks dec_clk]
# Join each spare cell's loads to its input net and delete it. The resizer's remove_buffers refuses
# the delay cells, and given no instance it takes out every buffer of the design.
foreach name $spare_cells {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
if {[llength $spare_cells]} {
    estimate_parasitics -placement
    lay_extraction
}
puts [format "clean-up: %d of %d hold delay cells on failing setup paths taken out; setup wns slow %.3f tns %.3f" \
    [llength $spare_cells] $delay_cells [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]

# Take out strings of the resizer's buffers. repair_timing can hang one buffer after another on a
# side branch, each a small gain on its estimate: release-1.2's routed database held strings of 23
# to 28 buf_1 cells, and its second round added one of 40 between the transform's flight and
# deadline registers, which read -3.3 ns once routed. A string of eco_chain_length or more buffers,
# each the only load of the one before, goes, and its first driver takes the branch's loads again.
proc buffer_chains {} {
    set next {}
    set fed {}
    foreach inst [$::block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set load [[lindex $loads 0] getInst]
        if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            dict set next [$inst getName] [$load getName]
            dict set fed [$load getName] 1
        }
    }
    set names {}
    set chains 0
    dict for {head -} $next {
        if {[dict exists $fed $head]} {
            continue
        }
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $::eco_chain_length} {
            lappend names {*}$chain
            incr chains
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
        estimate_parasitics -placement
        lay_extraction
    }
    puts [format "buffer strings: %d strings of %d or more buffers taken out, %d cells; setup wns slow %.3f tns %.3f" \
        $chains $::eco_chain_length [llength $names] [sta::worst_slack -corner slow -max] \
        [sta::total_negative_slack -corner slow -max]]
}
buffer_chains

# Repair setup in rounds. The resizer estimates every net that it touches from its placement, and a
# net routed round an SRAM is far longer than that: on route-9 the clean-up stage's worst path had
# a nand3_1 on a net whose ends lie 186 um apart across an SRAM, 43 fF on the estimate and 258 fF on
# the routed result, and the stage read +0.015 ns where its result measured -1.603 ns. After each
# round the extraction is laid again over every net whose pins the repairs left as they were (their
# wires stay), so that the next round sees the routed wires of the nets whose drivers it resized.
# Repairs on global-routing estimates were tried on route-10's routed database: the router keeps no
# route of a net that has wires, and the resizer's incremental global route warned of missing routes
# (EST-0026) and crashed (signal 11) within its first passes.
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    # No pin swaps or buffer removal here. On route-11 a pin swap moved the load of a 271 fF net round
    # the gate table's first SRAM from A to B of its nand3_1: the net's pins changed, so it was read on
    # its straight estimate from then on and left with its nand3_1 driver (3.58 ns slew, the worst path).
    repair_timing -setup -setup_margin 0.0 -max_passes $eco_setup_passes -skip_pin_swap -skip_buffer_removal -verbose
    puts [format "setup round %d: wns slow %.3f tns %.3f on the repairs' estimates" $round \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    buffer_chains
    estimate_parasitics -placement
    lay_extraction
    puts [format "setup round %d: wns slow %.3f tns %.3f with the extraction on the unchanged nets" $round \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    repair_design
}

# Useful skew for the endpoints that the setup repair left. On route-8 it stopped at -0.334 ns with
# three endpoints left, multiplier products whose logic it could no longer speed up. Where the capture
# register's own launched paths have the slack to give, buffers on its clock pin alone delay its
# clock: one buffer at a time while the endpoint fails, the launched paths keep a margin, and hold
# into the register's data, scan and reset pins keeps the hold margin after the buffer's delay. On
# route-14, without that last bound, 138 buffers on 40 registers took setup from -0.283 to +0.08 ns
# at the worst of them, but hold into the same registers fell to -0.21 ns at the fast corner, which
# the hold repair could not mend without breaking setup (the stage ended at -0.245 ns slow hold).
proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return 1e9
    }
    set slack [get_property [lindex $paths 0] slack]
    return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
}
set skew_buffers 0
set skew_ends 0
# Take the endpoints' names first: a path found before an edit points into the old timing graph
set skew_candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count $eco_skew_endpoints -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0.0] {
    lappend skew_candidates [get_full_name [get_property $path endpoint]]
}
foreach end_name $skew_candidates {
    set end [get_pins $end_name]
    if {![regexp {^(.*)/D$} $end_name -> register] || ![llength [get_pins -quiet $register/CLK]]} {
        continue
    }
    set clock_pin [get_pins $register/CLK]

    # Bound hold only at inputs whose setup is tight. An input with setup to spare, such as a scan hop
    # from the register before in the chain, gets its delay from the hold repair below: on run eco3-2's
    # result the transform's deadline[22] (-0.117 ns) got no buffer because the scan hop into its SCD
    # pin had 0.167 ns of hold at fast and more than 6 ns of setup.
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
        if {[get_full_name $pin] ne [get_full_name $clock_pin] &&
                [worst_path_slack -to $pin -path_delay max] < $eco_skew_hold_room} {
            lappend inputs $pin
        }
    }
    set end_before [worst_path_slack -to $end -path_delay max]
    set launched_before [worst_path_slack -from $clock_pin -path_delay max]
    set added 0
    while {$added < $eco_skew_depth} {
        set slack [worst_path_slack -to $end -path_delay max]
        set launched [worst_path_slack -from $clock_pin -path_delay max]
        set hold [expr {[llength $inputs] ? [worst_path_slack -to $inputs -path_delay min] : 1e9}]
        if {$slack >= $eco_skew_margin || $launched < $eco_skew_step + $eco_skew_margin ||
                $hold < $eco_skew_step + $hold_margin} {
            break
        }
        incr skew_buffers
        insert_buffer -buffer_cell $eco_skew_cell -load_pins $clock_pin -buffer_name useful_skew_${eco_name}_$skew_buffers \
            -net_name useful_skew_net_${eco_name}_$skew_buffers
        incr added
    }
    if {$added} {
        incr skew_ends
        puts [format "useful skew: %s, %d buffers, slack %.3f -> %.3f, launched paths %.3f -> %.3f, hold %.3f" \
            $register $added $end_before [worst_path_slack -to $end -path_delay max] $launched_before \
            [worst_path_slack -from $clock_pin -path_delay max] \
            [expr {[llength $inputs] ? [worst_path_slack -to $inputs -path_delay min] : 1e9}]]
    }
}
puts "useful skew: $skew_buffers buffers on the clocks of $skew_ends registers"
puts [format "setup wns slow after useful skew %.3f tns %.3f" [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max]]

# Delay cells for the hold misses that the timing of the round before found, one corner at a time.
# This session loads the three corners together, and with them together the decision port's output
# hold is timed against the divided clock's slow latency at the fast corner too (run eco3-2's result:
# dec_data[0] reads -4.94 ns here and -0.001 ns alone), so the repair below leaves the port and
# dec_clk out. Other misses stayed as well: the fast hold miss at the third delay line's SRAM input
# A_DIN[59] (-0.029 ns, with 7.33 ns of setup slack at the slow corner) came through the third round
# of run eco3-2, whose hold repair ended with every endpoint it found at the margin. Each endpoint
# that the reports of the round before list below the hold margin, in any mode and corner, gets a
# delay cell in front of it (for a decision port, in front of its pad), before the
# repair below; a cell that leaves setup at the endpoint below eco_skew_margin at the slow corner
# comes out again. The reports list ten endpoints of each check; more are left to the repair.
proc report_hold_misses {} {
    set misses {}
    foreach corner $::corner_names {
        foreach mode {func shift bist} {
            set path $::flow_dir/reports/${::eco_extraction}_${mode}_$corner.tsv
            if {![file readable $path]} {
                error "no timing report $path from the round before"
            }
            set channel [open $path]
            set lines [split [read $channel] \n]
            close $channel
            set failing ""
            set listed 0
            foreach line $lines {
                set fields [split $line \t]
                if {[lrange $fields 0 1] eq {summary hold}} {
                    set failing [lindex $fields 4]
                } elseif {[lrange $fields 0 1] eq {end hold}} {
                    lassign [lrange $fields 2 3] slack pin
                    if {![string is double -strict $slack] || $pin eq ""} {
                        error "unparsed line in $path: $line"
                    }
                    if {$slack < 0} {
                        incr listed
                    }
                    if {$slack < $::hold_margin &&
                            (![dict exists $misses $pin] || [lindex [dict get $misses $pin] 0] > $slack)} {
                        dict set misses $pin [list $slack $mode $corner]
                    }
                }
            }
            if {![string is integer -strict $failing]} {
                error "no hold summary in $path"
            }
            if {$failing > $listed} {
                puts "report hold: $mode $corner has $failing failing hold endpoints, $listed of them listed;\
                    the rest are left to the repair"
            }
        }
    }
    return $misses
}
proc take_out_delay_cell {name} {
    set inst [$::block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    foreach bterm [$output_net getBTerms] {
        $bterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
set slow_scenes [sta::find_scenes slow]
set report_cells {}
dict for {name found} [report_hold_misses] {
    lassign $found slack mode corner
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set load [get_pins "[pad_of_port $block $name]/c2p"]
    } else {
        # a name with a bus index in a flattened hierarchy is found with its brackets escaped
        set load [get_pins -quiet $name]
        if {$load eq ""} {
            set load [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        }
        if {$load eq ""} {
            puts "report hold: $name ($slack ns, $mode $corner) is not in this database; left"
            continue
        }
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $load]]
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "report hold: $name ($slack ns, $mode $corner) has no cell driving it; left"
        continue
    }
    # Place the cell at its load, so that the driver keeps the long wire: run eco4-2 placed them at the
    # drivers, and the background statistics SRAM's B_DIN[14] read a 1.35 ns slew at slow behind one.
    # A port's cell goes at the pad's driver, since the pad ring has no rows.
    set place [expr {$port ne "" ? $driver : [sta::sta_to_db_pin $load]}]
    lassign [$place getAvgXY] found x y
    if {!$found} {
        lassign [[$place getInst] getLocation] x y
    }
    set cell "report_hold_${eco_name}_[llength $report_cells]"
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $load -location [list [expr {double($x) / $microns}] \
        [expr {double($y) / $microns}]] -buffer_name $cell -net_name "${cell}_net"
    lappend report_cells [list $cell $name $slack $mode $corner [expr {$port ne "" ? $port : $load}]]
}
if {[llength $report_cells]} {
    estimate_parasitics -placement
    lay_extraction
    set taken_out 0
    foreach entry $report_cells {
        lassign $entry cell name slack mode corner endpoint
        set setup [worst_path_slack -to $endpoint -path_delay max -scenes $slow_scenes]
        if {$setup < $eco_skew_margin} {
            take_out_delay_cell $cell
            incr taken_out
            puts [format "report hold: %s (%.3f ns, %s %s) left, a delay cell took its setup to %.3f ns at slow" \
                $name $slack $mode $corner $setup]
        } else {
            puts [format "report hold: %s (%.3f ns, %s %s) given %s, setup %.3f ns at slow" \
                $name $slack $mode $corner $cell $setup]
        }
    }
    if {$taken_out} {
        estimate_parasitics -placement
        lay_extraction
    }
}
puts "report hold: [llength $report_cells] delay cells for hold misses of the round before's reports"

set_false_path -hold -to $decision_port
set_false_path -hold -to [get_clocks dec_clk]
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair shift-mode hold on the shift constraints laid over the flow's. The test clock muxes put
# every register on clk in shift, so scan paths between the functional domains, and the
# synchronizers' own inputs, get a hold check there that the flow's constraints don't give.
read_sdc constraints/shift.sdc
set_false_path -hold -to $decision_port
set_false_path -hold -to [get_clocks dec_clk]
puts [format "shift hold wns fast %.3f slow %.3f" [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]

# Setup is not repaired here under the shift constraints: laid over the flow's, they leave the other
# clocks' exceptions behind, and on route-8 the session read -37.8 ns where the shift check read
# -0.68 ns. The shift hold stage repairs the reset pad's paths on the shift constraints alone.
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize new and resized cells. Cells near them may move a little to make room; the others are
# locked in place while the placer runs, and no cell may move further than the set displacement.
# Locking every unchanged cell sent resized registers across an SRAM to the nearest free rows (route-9).
# A buffer that the repairs put over an SRAM or its halo, where no rows are, goes first to the
# nearest point outside the halo (a route-9 trial: 47 such cells; without this step nine cells, most
# of them wire buffers, found no site within 40 by 20 um)
set halo_dbu [expr {round($halo * 1000)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
set off_macro 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $cells_before [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach keepout $keepouts {
        lassign $keepout k1 k2 k3 k4
        if {$x2 <= $k1 || $x1 >= $k3 || $y2 <= $k2 || $y1 >= $k4} {
            continue
        }
        # the shortest of the four ways out
        set ways [list [list [expr {$k1 - $x2}] 0] [list [expr {$k3 - $x1}] 0] \
            [list 0 [expr {$k2 - $y2}]] [list 0 [expr {$k4 - $y1}]]]
        set best [lindex [lsort -integer -index 0 [lmap way $ways {
            list [expr {abs([lindex $way 0]) + abs([lindex $way 1])}] {*}$way}]] 0]
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {$lx + [lindex $best 1]}] [expr {$ly + [lindex $best 2]}]
        incr off_macro
        break
    }
}
puts "clean-up: $off_macro new cells taken off SRAMs and their halos before legalization"
# The displacement bound must keep every cell from jumping across an SRAM with its two halos
foreach keepout $keepouts {
    lassign $keepout k1 k2 k3 k4
    if {[lindex $eco_max_displacement 0] * 1000 >= $k3 - $k1 || [lindex $eco_max_displacement 1] * 1000 >= $k4 - $k2} {
        error "eco_max_displacement $eco_max_displacement lets a cell cross an SRAM and its halos"
    }
}

# Lock every unchanged cell farther than the radius from a new or resized one, and return them
proc lock_outside {radius_um} {
    set radius [expr {round($radius_um * 1000)}]
    set bin [expr {2 * $radius}]
    set changed_bins {}
    set unchanged {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $::cells_before $name] &&
            [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend unchanged $inst
            continue
        }
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $radius) / $bin}]} {$bx <= ([$box xMax] + $radius) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $radius) / $bin}]} {$by <= ([$box yMax] + $radius) / $bin} {incr by} {
                dict set changed_bins "$bx,$by" 1
            }
        }
    }
    set locked {}
    foreach inst $unchanged {
        set box [$inst getBBox]
        set near 0
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax] [$box xMax] [$box yMin]] {
            if {[dict exists $changed_bins "[expr {$x / $bin}],[expr {$y / $bin}]"]} {
                set near 1
                break
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "clean-up: [expr {[llength $unchanged] - [llength $locked]}] unchanged cells within $radius_um um of new or\
        resized ones free to move, [llength $locked] locked"
    return $locked
}
set before_legal {}
foreach inst [$block getInsts] {
    dict set before_legal [$inst getName] [$inst getLocation]
}
# The round's radius first. Where the cells beside a repair leave too little room, the legalizer fails
# (DPL-0036: the third round on release-1.0's result could not place three BIST checker registers with
# 4 um); every cell goes back where it was, and the legalizer runs again with the first round's radius.
set legalized 0
foreach radius_um [lsort -unique -real [list [dict get $eco_unlock_radius $eco_name] [dict get $eco_unlock_radius 8_eco]]] {
    set locked [lock_outside $radius_um]
    set failed [catch {detailed_placement -max_displacement $eco_max_displacement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {!$failed} {
        set legalized 1
        break
    }
    puts "clean-up: legalization with $radius_um um failed ($message); every cell back to its place"
    foreach inst [$block getInsts] {
        if {[dict exists $before_legal [$inst getName]]} {
            $inst setLocation {*}[dict get $before_legal [$inst getName]]
        }
    }
}
if {!$legalized} {
    error "legalization failed with every radius"
}
set moved_far 0
set moved 0
set worst_move 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_legal $name]} {
        continue
    }
    lassign [dict get $before_legal $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set dx [expr {abs($x1 - $x0) / 1000.0}]
    set dy [expr {abs($y1 - $y0) / 1000.0}]
    if {$dx > 0 || $dy > 0} {
        incr moved
    }
    set worst_move [expr {max($worst_move, $dx + $dy)}]
    if {$dx > [lindex $eco_max_displacement 0] || $dy > [lindex $eco_max_displacement 1]} {
        puts "clean-up: $name moved $dx um across and $dy um up or down in legalization"
        incr moved_far
    }
}
puts "clean-up: legalization moved $moved cells, the furthest [format %.2f $worst_move] um"
if {$moved_far > 0} {
    error "legalization moved $moved_far cells further than $eco_max_displacement um"
}
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after the clean-up repairs"
}

# Take the wires off every net whose pins changed or moved, so that the router lays them again
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
# Keep the new routes off the SRAMs on Metal4 and Metal5. The full detailed route lays no signal
# wire there (route-8: two Metal5 segments over one SRAM, none on Metal4), but route-8's incremental
# route laid the touched nets across the gate table SRAMs on Metal4, between the SRAMs' own supply
# pins and under the SRAM grid's Metal5 straps, and every one of its 1,311 violations lay over an
# SRAM. Routing obstructions over each SRAM hold both routers off; they go again before the database
# is written. The routers get the layers and capacities of the global routing stage as well.
set tech [[ord::get_db] getTech]
set sram_obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        foreach layer {Metal4 Metal5} {
            lappend sram_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $sram_obstructions] != 24} {
    error "expected obstructions over 12 SRAMs on two layers, made [llength $sram_obstructions]"
}
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The global router reads a routing cell that an SRAM's edge crosses as partly free, and lays Metal4
# and Metal5 guides in it. On route-14 a clock net from below the gate table's second SRAM to a
# register above it got a Metal4 guide in the column of cells across the SRAM's left edge, 2.9 um
# of it outside the SRAM, and the detailed router laid the wire 10 um inside the SRAM, a short to its
# VSS pin (8 markers, the stage's whole routing miss). Every routing cell that an SRAM touches is
# closed to the global router on Metal4 and Metal5; the detailed router keeps the cell's free part.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    error "the routed database has no routing cell grid"
}
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
proc grid_floor {grid value} {
    set edge [lindex $grid 0]
    foreach line $grid {
        if {$line > $value} {
            break
        }
        set edge $line
    }
    return $edge
}
proc grid_ceiling {grid value} {
    foreach line $grid {
        if {$line >= $value} {
            return $line
        }
    }
    return [lindex $grid end]
}
set sram_regions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set region [list [expr {double([grid_floor $grid_x [$box xMin]]) / $microns}] \
            [expr {double([grid_floor $grid_y [$box yMin]]) / $microns}] \
            [expr {double([grid_ceiling $grid_x [$box xMax]]) / $microns}] \
            [expr {double([grid_ceiling $grid_y [$box yMax]]) / $microns}]]
        foreach layer {Metal4 Metal5} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
        incr sram_regions
    }
}
if {$sram_regions != 12} {
    error "expected 12 SRAMs to close to the global router, found $sram_regions"
}

# Take the wires off the touched nets. Each touched net is also disconnected from one pin and
# connected again, a step left from the incremental global route that the stage used before; the full
# global route below does not need it.
set rewired 0
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}
puts "clean-up: $added cells added, [dict size $dirty] nets to route again, $rewired of them had wires"

# Route globally, then in detail. The incremental global router laid no route in this session, which
# has not routed globally before: on route-9 (commit 2348251) it left the nets of the 196 new cells
# with neither guide nor wire, and every other touched net kept its old guides, so that the nets of
# registers moved across an SRAM were laid straight over it. A full global route (42 s on route-9)
# gives every net new guides that keep off the SRAMs; the detailed router keeps the wires of the
# nets that have them and routes the rest.
global_route -allow_congestion -verbose
detailed_route -output_drc $flow_dir/reports/${eco_name}_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1

# Put diodes on the nets still over the antenna ratio, and route those again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $eco_antenna_rounds} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $flow_dir/reports/${eco_name}_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1
    incr antenna_rounds
}
set violations [drt::detailed_route_num_drvs]

# If the router left violations, take the wires off every signal net that it names and route those
# nets again in detail, once
if {$violations > 0} {
    set drc_text [exec cat $flow_dir/reports/${eco_name}_drc.rpt]
    set offenders {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set offenders $name $net
        }
    }
    puts "clean-up: $violations violations left; routing [dict size $offenders] nets named in them again"
    foreach net [dict values $offenders] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The nets keep the guides of the full global route above. A second global_route in this session
    # stopped with a Tcl error on routes 12 and 13 (wrong # args in foreach, and a missing channel).
    detailed_route -output_drc $flow_dir/reports/${eco_name}_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1
    set violations [drt::detailed_route_num_drvs]
}
foreach obstruction $sram_obstructions {
    odb::dbObstruction_destroy $obstruction
}
set antenna_nets [check_antennas -report_file $flow_dir/reports/${eco_name}_antennas.rpt]

# Fill the rows again and join the new cells to the supplies
filler_placement $filler_cells
global_connect
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement_log]} {
    error "check_placement failed after filling"
}

# Count the nets that the router left open
utl::teeStringBegin
set routed [design_is_routed -verbose]
set route_log [utl::teeStringEnd]
set open_nets [regexp -all -line {^\s*\S.*is not routed} $route_log]

# Report the flow's figures before the repairs; the check stage that follows extracts the result
set report [open $flow_dir/reports/$eco_name.rpt w]
lassign $before wns tns hold_fast hold_slow electrical
puts $report "before wns slow $wns tns slow $tns hold wns fast $hold_fast hold wns slow $hold_slow electrical $electrical"
puts $report "cells added $added"
puts $report "nets rerouted [dict size $dirty]"
puts $report "antenna rounds $antenna_rounds"
puts $report "drc $violations"
puts $report "antenna nets $antenna_nets"
puts $report "open nets [expr {$routed ? 0 : max($open_nets, 1)}]"
close $report
puts [exec cat $flow_dir/reports/$eco_name.rpt]

write_db $flow_dir/${eco_name}_candidate.odb
