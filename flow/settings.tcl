# Funchal-SDE flow settings

# Every stage reads and writes its databases here; a trial runs in a folder of its own
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend cell_lefs $sram_views/lef/$master.lef
}

# The stages before routing time and repair the slow and fast corners. The clean-up stage on the
# routed database adds the typical one (FLOW_CORNERS), where sign-off found a hold miss at SRAM data
# inputs that the other two corners pass (route-8: -0.029 ns at the delay lines' A_DIN).
set corner_names [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
# Sign-off extracts once with the kit's rules and scales wire capacitance to 1.12 at the slow corner
# and 0.88 at the fast one, resistance unscaled. Every estimate and extraction here does the same,
# so that the flow's slack is sign-off's.
set wire_cap_scale(slow) 1.12
set wire_cap_scale(fast) 0.88
set wire_cap_scale(typ) 1.0
# Extracted over estimated wire values on route-7's routed nets of more than 20 fF (7,236 nets):
# capacitance 1.18 and resistance 0.89 against the placement estimate, 1.06 and 0.86 against the
# global-routing one
set estimate_cap_fit(wire) 1.18
set estimate_res_fit(wire) 0.89
set estimate_cap_fit(layer) 1.06
set estimate_res_fit(layer) 0.86
set cell_libs(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set pad_libs(slow) $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set pad_libs(fast) $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set cell_libs(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set pad_libs(typ) $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_libs(slow) {}
set sram_libs(fast) {}
set sram_libs(typ) {}
foreach master $sram_masters {
    lappend sram_libs(slow) $sram_views/lib/${master}_slow_1p08V_125C.lib
    lappend sram_libs(fast) $sram_views/lib/${master}_fast_1p32V_m55C.lib
    lappend sram_libs(typ) $sram_views/lib/${master}_typ_1p20V_25C.lib
}

# synthesis
set clock_period_ps 8510
set abc_script flow/abc_area.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set utilization 0.56
# Frozen outline: 80 grid steps of 30.24 um. The finished layout of the first full pass held
# 3.291 mm2 of cells and SRAMs, which is 56.2% of this core; the placed design sits about a tenth
# lower, since the clock tree, hold buffers, antenna diodes and repairs join after placement
set core_side 2419.20
set finish_growth 0.10
set site CoreSite
set core_ring_space 35.0
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set halo 20.0
# The gap in each macro row carries the clock trunk, reset, test and strip nets across the band. At
# 100 um the southern gap overflowed on Metal2 and Metal4 at global routing (run route-2).
set trunk_gap 200.0
set strip_height 80.0
set channel_height 135.0
# The gate table pair faces one channel with 690 SRAM pins on its two edges. Flush with the core's east
# edge, that channel had one mouth, 92 um of rows high, and held 22,000 of route-2's 29,298 global
# routing overflow. A wider channel and a gap to the core edge open it at both ends.
set table_channel_height 240.0
set table_edge_gap 120.0
set signal_layers {Metal1 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pads along each side, west and east from south to north, north and south from west to east. VDD
# and VSS without a number are the mid-edge pairs. VDD5 and VSS5 are the fifth pair. The power map of
# the dense-stream workload on run route-6's routed design puts the current centroid at (1461, 1595)
# um, nearest the north side's middle third (1,415 um; west 1,461, east 1,548, south 1,595), so the
# pair stands in that third, west of the mid-edge pair (the specification, "Fifth VDD and VSS pair").
set pads(west) {
    pix_data[0] pix_data[1] pix_data[2] pix_data[3] IOVDD
    pix_data[4] pix_data[5] pix_data[6] pix_data[7] pix_data[8]
    VDD VSS
    pix_data[9] pix_data[10] pix_data[11] pix_data[12] pix_data[13] IOVSS
    pix_data[14] pix_data[15] pix_lval pix_dval
}
set pads(north) {
    pix_clk pix_data[16] pix_data[17] pix_data[18] IOVDD
    pix_data[19] pix_data[20] VDD5 VSS5 pix_data[21] pix_data[22]
    VDD VSS
    pix_data[23] pix_data[24] pix_data[25] pix_data[26] IOVSS
    pix_data[27] pix_data[28] pix_data[29] pix_data[30] pix_data[31]
}
set pads(east) {
    spi_sclk spi_cs_n spi_mosi IOVDD spi_miso dec_data[0]
    dec_data[1] dec_data[2]
    VDD VSS
    dec_data[3] dec_clk dec_valid dec_data[4] IOVSS dec_data[5] dec_data[6] dec_data[7]
}
set pads(south) {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode clk
    VDD VSS
    rst_n bist_en bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set supply_side_names {west *_w_* north *_n_* east *_e_* south *_s_*}
set pad_filler {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# SRAMs by instance name: R0 has the pins along the bottom edge, MX along the top
set macros {
    delay0      *u_delay_line0*u_macro          R0
    delay1      *u_delay_line1*u_macro          R0
    record0     *u_record_merge0*u_macro        MX
    record1     *u_record_merge1*u_macro        MX
    bg_stats    *u_threshold*u_bg_stats*u_macro R0
    bg_mask     *u_labeller*u_bg_mask*u_macro   MX
    gate_table0 *u_gate_table*u_bank0*u_macro   R0
    gate_table1 *u_gate_table*u_bank1*u_macro   MX
    record2     *u_record_merge2*u_macro        R0
    record3     *u_record_merge3*u_macro        R0
    delay2      *u_delay_line2*u_macro          MX
    delay3      *u_delay_line3*u_macro          MX
}

# scan
set scan_chains 4
set scan_balance 10
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# power grid
set ring_width 10.0
set ring_spacing 3.0
set ring_offset 4.0
set rail_width 0.44
# A row between two halos in a trunk gap is trunk_gap - 2 * halo wide; the mesh pitch stays below
# that, so every such row crosses a VDD and a VSS stripe
set mesh_width 4.0
# The straps from the supply pads to the core ring are split into fingers: the kit's top metals need
# slots above 30 um of width, and a place-6 database had straps of 42 to 65 um there
set strap_finger_width 25.0
set strap_finger_gap 4.0
set mesh_pitch 50.0
set macro_strap_width 2.0
set macro_strap_spacing 8.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

# placement
# The placed cells fill 48% of the free area. At a target density of 0.70 they packed into clusters,
# and every cell added after placement (the tree's buffers, hold buffers, antenna diodes) moved its
# neighbours by 120 to 160 um when legalized, and the detailed router met 27,543 shorts on Metal2 in
# its first iteration (run route-5). A lower target spreads them and leaves room in every cluster.
set place_density 0.60
# Tie cells: one for each group of at most tie_fanout pins within one tile_size square. One tie cell a
# pin (repair_tie_fanout) gave 13,656 sg13g2_tiehi on release-1.0, 99,110 um2 or 1.7 points of the
# core, nearly all on the reset pins of flops that have no reset
set tie_tile 40.0
set tie_fanout 8

# timing repair after placement
set setup_margin 0.1
set repair_passes 30

# every OpenROAD stage
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# clock tree
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so no leaf cluster may exceed 8
# sinks, and the long wire from each clock pad to its tree root is buffered every cts_buffer_distance um
set cts_cluster_size 8
set cts_buffer_distance 200
# The tree builder's buffers. With its own choice (sg13g2_buf_16 for every buffer) release-1.0's tree
# took 263,246 um2, an eighth of the standard cell area. This list took 167,117 um2 on run route-17,
# whose hold was met at every corner after its second clean-up round; that run filled 55.76% of the
# core at global routing, against release-1.0's 58.69%.
set cts_buffer_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
    -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load}
# Longest half perimeter, in um, of the registers on one leaf of the tree
set clock_leaf_span 300
# Farthest, in um, that a leaf buffer may sit from the centre of the registers it drives
set clock_leaf_offset 60
# Window, in ns at the slow corner, by which each SRAM's clock pins lead the mean clock arrival at
# the registers wired to its pins. The lead gives the SRAM inputs their hold time.
set sram_clock_lead {0.5 0.8}
set hold_margin 0.03
set cts_setup_passes 5
# The decision registers and port are repaired one corner at a time, first at the slow corner, where
# a buffer's delay is about twice the fast corner's, so that the fast session has little left to add
set decision_hold_margin 0.1
set hold_delay_cell sg13g2_dlygate4sd3_1

# global routing
# Metal1 keeps the rails and most pin shapes, so it is held as tight as Metal2. Adjustments of 0.65,
# 0.65 and 0.5 on the lower three left Metal1 and Metal2 under a third of their tracks, and the
# global router was still removing overflow after a hundred extra iterations (run route-1).
# With 0.3 on Metal2, Metal2 carried 2.12 m of 6.69 m of wire and two thirds of the detailed
# router's 79,767 first-iteration violations (run route-5); 0.65 there did not converge on the dense
# placement of that run. The adjustments below sit between the two, on the spread placement.
set layer_adjustments {Metal1 0.5 Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set congestion_iterations 20
set antenna_cell sg13g2_antennanp
set antenna_iterations 3
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set groute_setup_passes 2
# Slew and capacitance margins (percent) of the first repair at global routing, as in the clean-up
# stage. With 50 and 20 and the lighter tree above, run route-17 reached -0.781 ns of setup at global
# routing, against -0.994 for release-1.0 with the plain repair at the limits.
set groute_slew_margin 50
set groute_cap_margin 20

# detailed routing
# Run route-6 left 973 violations after the fourth iteration and 21 after the sixth, with 1 to 6
# minutes an iteration after the fourth
set droute_end_iter 10

# clean-up on the routed database
set eco_setup_passes 10
# Setup repair rounds, the extraction laid again over the unchanged nets after each (flow/eco.tcl)
set eco_setup_rounds 3
# The clock slew limit at the clock sinks and its corner (sign-off's clock slew bar, 150 ps
# at the typical corner); sinks over it get buffers of their own in the clean-up stage
set eco_clock_slew_limit 0.150
set eco_clock_corner typ
# An xnor2_1 that drove 0.136 pF at a 1.75 ns slew, inside the 2.5 ns limit, cost the worst setup path
# 1.4 ns at global routing (run route-7)
set eco_slew_margin 50
set eco_cap_margin 20
# A net left over a slew or capacitance limit on its extraction gets an sg13g2_buf_8 at its driver above
# this load (farads), an sg13g2_buf_4 below it (flow/eco.tcl)
set eco_drive_split 150e-15
# The clean-up rounds that give those buffers. Run eco3-1 gave them in its third round, after a first
# and a second round without them (release-1.0 and eco2-1), and left 1 slew and 3 capacitance pins
# over at sign-off; the fourth round (run eco4-1) gave one more and repaired the rest at the limits.
# The flow repeats that.
set eco_drive_rounds {8_eco3 8_eco4}
set eco_droute_end_iter 10
# Useful skew in the clean-up stage: at most this many failing endpoints, buffers per register clock,
# and the slack margin kept at the endpoint and on the register's launched paths (ns)
set eco_skew_endpoints 40
set eco_skew_depth 6
set eco_skew_margin 0.02
set eco_skew_cell sg13g2_buf_2
# the most that one such buffer may delay a clock, at the slow corner (ns)
set eco_skew_step 0.15
# A round of diodes costs another detailed route of 30 to 40 minutes on this die (a trial of the
# stage on run route-6's database). One round left 12 nets over the ratio on run route-7.
set eco_antenna_rounds 2
# Legalizing the repaired cells: cells within eco_unlock_radius um of a new or resized cell may move
# to make room, the rest stay; no cell moves further than eco_max_displacement um (x y). With every
# unchanged cell locked, route-9's clean-up moved six resized gate lane registers 140 to 187 um,
# across the gate table's second SRAM, and the incremental route laid their nets over the SRAM
# (113 of its 126 violations). The bounds are below the smallest SRAM's height and width with two
# halos, so that no cell can cross one; at 40 by 20 um four cells found no site (route-9 trial).
# The radius is set for each round of the clean-up. In release-1.0's first round, 15 um freed 48,339
# unchanged cells, legalization moved 7,062 of them, and 10,188 nets were routed again, many round
# longer ways: of the nets whose pins stayed the same, 110 gained more than 50 fF, 82 of the 86 read
# had a cell that legalization had moved, and the worst setup path's net (an o21ai_1 moved by 4 um)
# went from 188 to 362 fF. Later rounds, each on the round before's result, free only the cells
# beside a new or resized one: the second round on release-1.0's result freed 3,191 cells for 71 new
# ones, moved 599 (the furthest 55 um) and routed 1,223 nets again, and took setup from -1.316 to
# -0.099 ns and fast hold from -0.154 to +0.022 ns on its extraction.
set eco_unlock_radius {8_eco 15 8_eco2 4 8_eco3 4 8_eco4 4}
set eco_max_displacement {80 60}

# final database, GDS and hand-off views
set physical_only_types {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_FEEDTHROUGH CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set stream_gds [list $platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds]
foreach master $sram_masters {
    lappend stream_gds $sram_views/gds/$master.gds
}
set layer_map $platform/sg13g2.map
set fill_rules $platform/fill.json
set rcx_rules $platform/rcx_patterns.rules
set mode_names {func shift bist}
set view_dir $flow_dir/views

# A trial folder may override any setting above from a file of its own (never used by make's own runs)
if {[info exists ::env(FLOW_SETTINGS_TRIAL)]} {
    source $::env(FLOW_SETTINGS_TRIAL)
}
