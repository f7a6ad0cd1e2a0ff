route-8: corner parasitics in the flow, with the overflow RTL
==============================================================

``make FLOW_DIR=build/route8 FLOW_THREADS=8 FLOW_ROUTE_THREADS=10
build/route8/final.gds`` on commit a09e64c, from synthesis. The clean-up stage
reads ``flow/eco.tcl`` of commit 95ae7e5 (shift-mode setup repair added before
the stage began). A first start on commit 82b30a6 stopped in the clock tree
stage on ``[ERROR EST-0104] inconsistent parasitics state``: ``insert_buffer``
refuses a database edited since the last estimate, and one SRAM's clock pins
had just been raised when the next SRAM got its delay buffer. The stage now
estimates again after each raise. The restart took in the RTL merged
meanwhile, so synthesis ran again.

What changed against route-7:

- RTL: the SPI frame is captured in core-clock registers before the
  register file decodes it (route-7's worst path at sign-off, -3.58 ns); a
  record merge select no longer passes an unknown keep decision (the
  four-state BIST simulation); the overflow rules of the specification
  (overflow columns, run taint, stale slots).
- Every estimate and the clean-up stage's extraction use sign-off's corner
  RC: capacitance 1.12 times nominal at slow and 0.88 at fast.
- Each clock gate is placed at the centre of its gated cells after global
  placement; clock leaf nets wider than 300 um are split.
- Hold is repaired under the shift constraints too, at slow and fast.
- The clean-up stage estimates every net it adds or changes, and keeps its
  result only if no mode's setup TNS or recovery got worse.
- Fill takes the deck's 0.42 um spacing with 1 um bars in its later passes.

Placement, clock tree and hold
------------------------------

============================================= ==============
Figure                                        route-8
============================================= ==============
cells after synthesis, with the pads          75,321
placement (timing driven, eight threads), s   1,526
clock gates moved / mean / largest move       142 / 150 um / 626 um (19 left, over an SRAM)
setup WNS / TNS before repair, slow (ns)      -1.980 / -318.3
setup after repair at placement (ns)          -0.412 / TNS -1.5
utilization after repair                      51.54%
clock tree stage, s                           597
wide leaf nets split                          455, with 996 buffers
setup WNS after the tree, slow (ns)           -0.468 (TNS -2.5)
hold WNS on clk after the tree, fast (ns)     +0.027
``dec_clk`` hold after its stage, slow / fast +0.136 / +0.099
shift hold before / after, slow               -0.769 / +0.032 (65 buffers)
shift hold before / after, fast               -0.187 / +0.030
============================================= ==============

The placement repair left the transform multiplier's final adder at
-0.412 ns: ``carry_reg[1][7]`` to ``product[52]`` through about 40 levels of
``nand2`` at slow-corner wire load. The same unit synthesized alone reaches
``product`` in 4.88 ns without wires. A tighter delay target for ABC
(``map -D 6500``) gave 5.67 ns and less area, since ABC then recovers area
up to the target, so synthesis is unchanged.

After the tree, shift-mode setup read -1.324 ns at the slow corner (TNS
-1,488 ns): the reset pad reaches every flop through the reset bypass in
shift, behind three ``buf_2`` on 0.3 pF nets and a chain of ``buf_1``
fanning out by eight::

    ^ u_pad_s_rst_n/p2c (sg13g2_IOPadIn)          0.288    0.586
    ^ place39369/X (sg13g2_buf_2)                 0.916    1.502
    ^ place39368/X (sg13g2_buf_2)                 0.954    2.456
    v _094189_/Y (sg13g2_nand2_2)                 1.346    4.517
    ...
    ^ u_core.u_labeller.u_slot_table.g_slot[31].stored[41]_reg/RESET_B   9.478
      max_delay 8.500, library recovery time -0.347, slack -1.324

The shift hold stage and the clean-up stage now repair setup under the
shift constraints as well (commit 95ae7e5); in this run only the clean-up
stage does.

Global routing (1,290 s)
------------------------

Zero overflow after extra iterations; 16.9% of the adjusted capacity in
use, 8.82 m of global wire. On global-route parasitics at the slow corner
setup read -3.666 ns before repair (TNS -2,478 ns, 2,438 endpoints) and
-1.284 ns after (TNS -96.6 ns). On route-7 the nominal estimate had read
-1.114 ns after repair where sign-off then read -3.58 ns.

The worst paths after repair end in the labeller's alias table entries and
slot states. They start at the bg_mask SRAM's BIST check register, whose
first gate, an ``a221oi_1``, drives 156 fF at a 3.04 ns slew::

    ^ u_core.u_mbist.u_check_bg_mask_a.data[17]_reg/Q    0.717    4.636
    ^ _058083_/Y (sg13g2_a221oi_1)   0.156 pF  3.040   2.419    7.844
    ...
    ^ u_core.u_labeller.u_alias_table.g_entry[16].entry[3]_reg/D   13.023
      slack -1.418

The global routing stage now repairs slew and capacitance once more after
its setup and hold repairs (commit f25256f, from route-9 on).

Detailed routing (9,932 s on ten threads)
-----------------------------------------

The router ended with no violation and no open net, 6.67 m of wire and
814,730 vias. Its first three iterations shared the machine with route-9's
stages and took about 50 minutes each; the violations after each iteration
were 34,605, 15,331, 14,469, 693, 128, 41, 34, 20, 20 and 0. The antenna
check found 37 nets over the ratio (route-7: 38), which the clean-up stage
takes.

Sign-off on the routed database, before the clean-up stage
----------------------------------------------------------

``flow/final.tcl`` and ``flow/gds.py`` wrote the final database, netlist and
GDS from a copy of ``8_droute.odb`` in a folder of its own (``build/r8pre``;
GDS in 398 s), and sign-off ran there with ``-D flow=build/r8pre``: the
decks in two runs of their own (``drc`` on three threads, ``lvs`` on one),
started at 16:07, and the other checks on six threads. ``size``, ``equiv``
and gatesim's synthesized netlist could not run, since the configuration
named the synthesized netlist under ``build/flow`` only; it now takes it
from the folder that ``-D flow=`` names.

Correlation with the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The clean-up stage's checks before its repairs time the same database on
the flow's own extraction of each corner, one mode and corner a session.
Sign-off's figures on the same database:

============================ ============================ ============================
Check                        flow (``8_droute_*.tsv``)    sign-off (``slack``)
============================ ============================ ============================
setup, func, slow            -2.125 ns, TNS -439.499 ns,  -2.1254 ns, TNS -439.5 ns,
                             471 endpoints                471 of 33,489 endpoints
setup, bist, slow            -2.125, -439.499, 471        -2.1254, -439.5, 471
hold, func, fast             -0.041 ns, TNS -0.378 ns, 16 -0.040837 ns, TNS -0.3776, 16
recovery, shift, slow        -0.681 ns, TNS -104.642 ns,  -0.68092 ns, TNS -104.6 ns,
                             544 endpoints                544 of 4,078 endpoints
hold, shift, fast            -0.041, -0.377, 16           -0.04084, -0.3773, 16
============================ ============================ ============================

The five worst setup endpoints at slow agree to the picosecond (slot table
``lost_bit`` registers of slots 23, 20, 21, 22 and 5: -2.125, -2.098, -2.095,
-2.082 and -2.080 ns in both), and so do the five worst hold endpoints at
fast (``u_bg_mask`` ``B_DIN[22]`` -0.041, ``u_delay_line0`` ``A_DIN[25]``
-0.038, gate lane 1 ``word2[42]`` -0.037, ``A_DIN[30]`` -0.036, ``B_DIN[21]``
-0.035 ns). Sign-off prints five endpoints a group, so the flow's other five
were not compared. The flow checks no typical corner: sign-off's hold
at typical found 6 endpoints, worst -0.0286 ns (``u_delay_line0``
``mem_wdata[25]`` into the SRAM's ``A_DIN[25]``), which no stage repairs.

Setup, electrical and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path runs from the labeller's ``event_label[0]`` into the
slot table's ``lost_bit`` of every slot (a register of the overflow rules).
Its delay is a slew, not logic depth: a ``nand3_1`` drives 266 fF at a
3.58 ns slew behind a ``buf_1`` on 163 fF::

    ^ place29549/X (sg13g2_buf_8)      270.06 fF  0.2227  0.2936   6.3487
    ^ place29548/X (sg13g2_buf_1)      163.34 fF  1.0326  0.9447   7.2934
    v _091402_/Y (sg13g2_nand3_1)      265.53 fF  3.5823  3.1759  10.4693
    ...
    ^ u_core.u_labeller.u_slot_table.g_slot[23].lost_bit_reg/D            13.1419
      slack -2.1254

The same two pins head the slew misses (57 pins at slow, worst
``_091415_/A1`` 3.593 ns against 2.507 ns). Capacitance misses 37 pins at
slow, the worst on the gate table SRAM's ``A_DOUT[43]`` (179.4 fF against
64 fF) and on ``g_capture[1].captured_q[4]`` (387.2 fF against 300 fF): the
capture registers of the gate table do not sit at the SRAM's pin edge.

Clock slew at typical is 234.6 ps on 26 of 15,803 clock pins, the worst at
``u_reset_sync_core.stage1_reg/CLK`` (route-7: 298 ps on 55 pins). The
shift mode's port skew at ``spi_miso_reg`` passes (route-7: 1.33 ns against
1.2 ns).

Other checks
~~~~~~~~~~~~

``placement``, ``structure``, ``crossings`` (10 of 10), ``grid`` (11 of 11),
``parasitics``, ``corners``, ``power``, ``macros``, ``ir``, ``exceptions``,
``constrained``, ``sdc`` (34 of 34) passed. ``antenna``: 37 nets over the
ratio, worst 306.41 on Metal4 at ``u_record_merge0.sram_write_data[22]``.
Gatesim passed its 12 items on the final netlist. ``routing`` passed 6 of
6 (2,262 s). The workload's power is 107.5 mW (58.2 mW clock, 5.4 mW SRAMs,
4.3 mW pads), and the static drop 0.366% (4.39 mV). ``goals`` found no
bench figures, since the bench did not run here, and ``record`` asks for a
run with ``--record`` whose row is committed in ``runs/signoff.csv``; no run
has been made with it yet.

``rtl`` failed (5,455 of 16,416 registers and 908 of 3,540 SRAM inputs
differ, the command issue's ``cmd_dx`` first), but not for the cause of
route-7: sign-off reads the RTL of the checkout, which by then had the
latency change (commit 26a79a9), while route-8 was synthesized from the RTL
before it. The check on route-9's globally routed database, whose RTL is
the checkout's, passed 7 of 7 items. For the same reason gatesim here ran
the newer bench on route-8's netlist.

Decks
~~~~~

The kit's density deck ran on the GDS that sign-off prepared from the
routed database (with the fill of commit 82b30a6) from 16:29 and finished
in 2,583 s with no marker: Metal2 now covers 37.24% of the die (route-7:
33.12% against 35%), and no 800 um window on Metal1 to Metal5 is under its
minimum (route-7: 17 windows on Metal2 and Metal3). The global figures from
its log::

    Metal1     Density % = 39.42%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.24%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 54.93%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 55.16%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 57.08%  [Min = 35.00%,  Max = 60.00%]

The main deck's tiles and the extra rules (on three threads) and LVS's
Magic extraction (one thread, from 16:26) were still running at 17:15.

LVS finished for the first time on this die, in 4,903 s (Magic's
extraction on one thread, from 16:26): 25 of 26 items passed, and
``shorts`` failed with 1,165 shorts, VDD and VSS among them::

    fail shorts: 1165 shorts: VDD [_057566_/VDD (431.28, 2254.77)] with net53975
      [_057566_/A (431.28, 2254.77)] with VSS [_057566_/VSS (431.28, 2254.77)],
      u_core.u_record_group.u_record_control.u_command_queue.entries[868]
      [_057647_/A_N (1155.12, 1589.49)] with _006168_ [_057659_/Y (1152.72, 1589.49)], ...

The fill caused them. Around (1155.12, 1589.49) a Metal4 fill bar
(1154.2 to 1156.2 um wide) lies over a Metal4 wire at x 1154.78 to 1154.98,
and a Metal5 bar over a Metal5 wire. The fill script keeps its distance by
growing the wires by the distance less half the fill spacing; with the new
0.5 um distance and the platform's 1.2 um spacing for the first pass that
growth was -0.1 um, which erased every 0.2 um wire from the obstacles. The
script now never shrinks an obstacle (commit b90ad0d). The density deck's
pass above was measured on this faulty fill.

The fixed fill script wrote the GDS of the same routed database again
(``build/r8fill``, 221 s of fill). Measured with KLayout on that GDS, no
fill shape on Metal1 to Metal5 overlaps a wire (datatype 0) or lies within
0.41 um of one (109,205 to 387,109 fill shapes a layer).

LVS on that GDS (``signoff run signoff/funchal.toml --only lvs -D
flow=build/r8fill -j 1``, started 18:41 in the next session) passed every
item in 3,926 s; sign-off asked for the pending row to go::

    FAIL  lvs          26 of 27 items passed, 3926 s
            fail pending/*: nothing fails under the pending row funchal:lvs: remove the row

The kit's density deck in the same session's ``drc`` run took 2,285 s on that
GDS. The fill has changed again since (0.45 um and 1 x 2 um bars, commit
fa3cec6), so the next GDS goes through LVS again.

The ``drc`` run on that GDS (``--only drc -D flow=build/r8fill -j 3``,
started 18:41) is the first on this die in which every deck finished: 15,068
s in all, the density deck 2,285 s, the main deck's three tables 1,157 s
(wells), 1,447 s (front end) and 1,830 s (back end), and the six extra
rule sets 1,565 to 4,930 s, but for the first, which took 13,971 s. Three of
seven items passed; open::

    fail rule/M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage ratio for
      any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 1600.00)
    fail rule/Pad.gR: 1164 of 'Min. recommended TopMetal1 (within dfpad)
      enclosure of TopVia2 = 1.40' at (1565.00, 2990.61) and 1163 more
    fail rule/Pad.kR: 9367 of 'TopVia2 under Pad not allowed (TopVia2 may be
      damaged during packaging process, we recommend not to use them below
      Passiv.)' at (1565.00, 114.80) and 9366 more
    fail rule/TM2.b: 1 of 'Min. TopMetal2 space or notch: 2.0 um.' at
      (332.24, 1540.66)

The first extra rule set's markers (10,890 Pad.kR and 1,400 Pad.gR before
sign-off's own sorting) gather at the supply pads: around (100, 1,500) and
(100, 1,600) um on the west side, (3,000, 1,500) on the east, and at the
supply pads of the north and south sides. The vias that join the supply
straps and the core ring to the pads' top metals lie inside the pad
openings, where the kit's recommended rules allow no TopVia2. Keeping the
vias out of each bond pad's area is the fix still to make (``flow/pdn.tcl``);
no run has it. Sign-off did not count 891 further markers where a bond pad
meets its I/O cell, inside the kit's cells.

With that fill the same routed database's GDS (``build/r8fill2``) went
through the kit's density deck by hand as a trial (2,085 s; not a sign-off
run): no marker, Metal2 37.17% of the die (Metal1 39.32%, Metal3 49.35%,
Metal4 52.29%, Metal5 56.39%). KLayout measures the Metal2 window from
(1200, 1200) to (2000, 2000) um at 25.76% (23.38% before), with no fill
within 0.42 um of a wire or of other fill in that window.

Clean-up stage (not finished)
-----------------------------

The stage extracted the routed database (112 s) and timed every mode and
corner on it (162 s), which gave the flow's side of the table above. Its
repairs, in the session on the extraction with estimates for changed nets:

============================================== ========================
step                                           result
============================================== ========================
slew and capacitance, with margins             678 slew and 60 capacitance misses; 271 resized, 480 buffers
setup, slow                                    -2.125 ns (TNS -439.5) to -0.334 ns (TNS -2.3)
hold, flow constraints                         109 buffers, +0.031 ns
shift constraints laid over the flow's         setup read -37.8 ns (-36.1 at ``spi_miso``): 30 buffers
                                               removed, 18 added, 64 resized; removed since
============================================== ========================

The slew repair took away the cause of the worst paths, the weak gates on
long nets. The setup repair under the shift constraints chased paths that
exist only when those constraints are laid over the flow's, whose
exceptions between the other clocks stay behind; the stage no longer does
it (commit 1184484).

The incremental route of the 2,162 changed nets (630 new cells) did not
converge: 1,311 router violations were left after ten iterations, and the
first antenna round's route went from there to over 2,800. The stage was
still running when this was written, so neither its guard nor the final
database and GDS were reached, and no sign-off ran on them.

The kit's density deck, run by hand on that GDS as a trial (2,433 s; not a
sign-off run), found Metal2 at 36.11% of the die (at least 35%), Metal3
47.51%, Metal4 51.55%, Metal5 54.83%, and one marker: the Metal2 window
from (1200, 1200) to (2000, 2000) um at 23.38% against 25% (``M2Fil.h``,
10,391 um2 short). The faulty fill had hidden it by covering wires.
