route-9: the record merge with held words, judged at global routing
===================================================================

``make FLOW_DIR=build/route9 FLOW_THREADS=6 FLOW_ROUTE_THREADS=8
build/route9/final.gds`` on commit 7f6dd01, from synthesis. The RTL is
route-8's with the latency change (the record merge holds its survivor's
words, and merges never queue the line entry). The shift hold stage and the
global routing stage ran the scripts of commits 95ae7e5 and f25256f, which
landed before the run reached them: setup under the shift constraints at the
slow corner, and a second slew and capacitance repair after the setup and
hold repairs at global routing. Detailed routing was stopped a few minutes
in, to give route-8's detailed routing the cores (two routers on 18 threads
overran the 15 cores, and route-8's first iterations took over 50 minutes
each).

======================================= ============== ==============
Figure                                  route-9        route-8
======================================= ============== ==============
cells after synthesis, with the pads    77,181         75,321
placement, s                            2,097 (six)    1,526 (eight)
clock gates moved, mean / largest       153, 164 / 607 um  142, 150 / 626 um
setup before repair at placement (ns)   -1.219 / -225  -1.980 / -318
setup after repair at placement (ns)    0.000          -0.412
setup after the tree, slow (ns)         -0.065         -0.468
hold on clk after the tree, fast (ns)   -0.659         +0.027
shift setup, slow, before / after (ns)  -1.159 / +0.126  -1.324 / not repaired
shift hold, slow / fast after (ns)      +0.033 / +0.030  +0.032 / +0.030
global routing overflow                 0              0
setup at global routing before repair   -3.707 (TNS -572, 1,243 ends)  -3.666 (TNS -2,478)
setup at global routing after repair    -0.832 (TNS -43.0)  -1.284 (TNS -96.6)
global routing stage, s                 2,610 (loaded) 1,290
======================================= ============== ==============

The placement repair met setup this time: the transform multiplier's adder,
which route-8 left at -0.412 ns, is placed closer with the larger record
merge around it. After the tree, hold on ``clk`` at the fast corner read
-0.659 ns (TNS -1.44 ns), which the tree stage's own hold repair had not
removed. The global routing stage's hold repair took it up: a session of
the fast corner alone on its database, on placement wires, reads -0.04 ns on
``clk`` (two readout buffer registers), +0.13 ns on ``dec_clk`` and +0.24 ns
on the asynchronous checks. Shift-mode setup is met after the new
repair in the shift hold stage.

At global routing the worst endpoint after repair was the transform's
``deadline[23]``. The run is the next candidate for detailed routing: it has
the RTL that meets the latency goal, and its global-route timing is the
closest to met of any run on corner parasitics.

Detailed routing and the clean-up stage
---------------------------------------

Detailed routing was started again from the globally routed database in the
next session, on commit b288568 (``make -o build/route9/7_groute.odb
FLOW_DIR=build/route9 FLOW_ROUTE_THREADS=8 build/route9/8_droute.odb``),
beside sign-off's decks on route-8's GDS and a trial of the clean-up stage
on route-8 (three threads). It took 10,491 s on eight threads and left one
violation (a Metal1 short with VSS at (2159.0, 1807.4) um), 25 antenna nets
and no open net. Its violations after each iteration::

    53513 16515 14899 729 278 135 39 27 27 1 1

The clean-up stage then ran on commit ad87730 with ``-o`` on the routed
database (the settings file, one of the routing stage's inputs, had changed
since for the clean-up stage alone). Its extraction and timing of every mode
at the three corners, before any repair (the flow's checks, which equalled
sign-off's to the picosecond on route-8):

============== ====================== ====================== =====================
corner         setup (ns, TNS, ends)  hold (ns, TNS, ends)   recovery (ns)
============== ====================== ====================== =====================
slow           -1.743, -91.2, 92      -0.251, -1.92, 30      +1.812 (shift +0.657)
typical        +2.537                 -0.161, -0.93, 19      +4.384
fast           +4.094                 -0.111, -1.40, 51      +5.855
============== ====================== ====================== =====================

The worst setup endpoints are gate lane 0's ``fb`` registers (the feature
products of the ellipse test); the hold misses at slow and typical are SRAM
data inputs (delay line 2's ``A_DIN[58]`` -0.251 ns, record merge 0's
``B_DIN[17]``), which the SRAMs' hold times at those corners make worse than
at fast. Shift-mode recovery, -0.681 ns on route-8, now passes.

The stage's repairs, in its own session on the extraction:

============================================== ========================
step                                           result
============================================== ========================
slew, capacitance, fanout with margins         349 slew, 8 capacitance, 10 fanout pins; 277 resized, 55 buffers (4,308 nets on SRAM pins left out)
the same at the limits                         31 slew, 7 capacitance; 6 buffers
setup, slow                                    72 endpoints; -1.743 to +0.015 ns (18 resized, 3 buffers)
useful skew                                    none needed
hold, three corners                            123 endpoints; -0.251 to +0.031 ns, 32 buffers
shift hold on the shift constraints            -0.051 to +0.031 ns, 15 buffers
============================================== ========================

It added 196 cells and routed 1,285 nets again (route-8's trial: 620 cells,
2,078 nets). The incremental detailed route's violations after each
iteration::

    8626 3030 2901 162 145 139 133 133 133 126

Of the 126 left, 113 are Metal4 shorts over the gate table's second SRAM
(``u_bank1``, from (1867.7, 1379.7) to (2652.2, 1444.1) um) and 2 over the
first; the rest are Metal1 shorts, among them the one that detailed routing
left. The nets are gate lane 0's ``fb`` and ``fa`` products, their
``odd_clk`` leaves, the scheduler's ``intake_clk`` leaf and a gate table
output, whose drivers the setup repair resized: the router reports them as
shorts with the stage's own obstructions over the SRAM and with the SRAM's
supply pins. The routed database before the stage has no Metal4 wire over
any SRAM. The first antenna round then found 24 nets and inserted 53
diodes, and the stage went on routing.

Two trial sessions of the stage on three threads each (``build/eco9b`` as
committed, ``build/eco9t`` with a global routing adjustment of 1.0 over each
SRAM on Metal4 and Metal5 as well) repeated its repairs exactly (196 cells,
1,285 nets) and wrote the global routes instead of routing in detail. The
two guide files are identical and no guide in them crosses an SRAM, but they
hold 114,200 nets, the routed database's own guides: none of the 196 new
cells' nets is in them. ``write_guides`` after the incremental global route
wrote the old guides, so these trials showed nothing about the stage's own
global routes (an earlier version of this record concluded otherwise).

Cause, found in the next session. A third trial session (``build/eco9c``,
eight threads) ran the stage to the end of its legalization and listed every
cell that the legalizer moved more than 20 um. The stage had locked every
unchanged cell in place, so a resized cell could go only to free sites. The
rows north of the gate table's second SRAM had none near gate lane 0, and the
legalizer took six of its registers, upsized from ``sdfrbpq_1`` to
``sdfrbpq_2`` by the setup repair, to the nearest free rows south of the SRAM
(the SRAM with its halos is 104 um tall):

====================================== ==================== ==================== =========
register (gate lane 0)                 before (um)          after (um)           moved (um)
====================================== ==================== ==================== =========
``fa[8]_reg``                          (2358.7, 1485.5)     (2364.5, 1353.2)     138.1
``fb[0]_reg``                          (2310.7, 1523.3)     (2307.4, 1353.2)     173.5
``fb[1]_reg``                          (2366.9, 1481.8)     (2349.6, 1311.7)     187.4
``fb[2]_reg``                          (2393.3, 1470.4)     (2434.1, 1338.1)     173.1
``fb[3]_reg``                          (2376.0, 1474.2)     (2422.6, 1334.3)     186.4
``fb[6]_reg``                          (2310.7, 1508.2)     (2326.6, 1353.2)     170.8
====================================== ==================== ==================== =========

Two scheduler registers (``intake_features[45]``, ``[47]``) went the same
way, and 162 cells in all moved more than 20 um (85 of them new cells,
measured from where the repairs had put them). The nets of those registers
(their data, scan and clock leaves, the ``odd_clk`` and ``intake_clk``
leaves named in the report) then had pins on both sides of the SRAM, and the
Metal4 wires of the report run straight across it. The fix (commit
2348251): cells within 15 um of a new or resized cell may move to make room,
the others stay locked, no cell may move more than 80 um across or 60 um up
or down (less than any SRAM with its two halos, which the stage checks), and
new cells that the repairs put over an SRAM or its halo go first to the
nearest point outside it (47 on route-9). A trial to the end of
legalization (``build/eco9d``) then moved 2,184 cells, 1,716 of them less
than 10 um, the furthest 67 um; under that bound no cell can
cross an SRAM. With 40 by 20 um as
the bound, four cells found no site.

Second clean-up run, with the legalization fix
----------------------------------------------

``make -o build/route9/8_droute.odb FLOW_DIR=build/route9 FLOW_THREADS=4
FLOW_ROUTE_THREADS=8 build/route9/8_eco.odb`` on commit 2348251, beside
route-10 on six and then eight threads. Its repairs repeated the first run's
exactly (277 resized and 61 buffers for slew and capacitance, setup -1.743 to
+0.015 ns, no useful skew needed, 32 and 15 hold buffers to +0.031 ns). Then:
47 new cells went off SRAMs and their halos, 30,528 unchanged cells near new
or resized ones were free to move (88,639 locked), and legalization moved
2,380 cells, the furthest 67.44 um. That made 3,851 nets to route again
(1,285 in the first run). Violations after each iteration of the first
incremental route::

    11494 2991 2762 242 204 31 31 10 10 8 8

All eight left are Metal4 shorts of two nets across two SRAMs, each with
pins on both sides: ``_014176_`` (a ``nand3b_1`` at (2023.7, 1625.4) um
driving a ``nand2_1`` at (2018.4, 1965.6) um, across the SRAM from 1682.1 to
1746.5 um) and ``net33168`` (across the SRAM from 759.8 to 896.8 um). The
routed database before the stage takes ``_014176_`` round the SRAM's west
end. A trial session that gave the incremental global router only these two
nets, with the stage's obstructions, layers and adjustments, routed both
round their SRAMs too. In the stage, with 3,851 nets to route, their wires
went straight across; whether their global routes did as well was not read. The first antenna round found 27 nets and added 50 diodes (16
violations after its route), the second 1 net and 1 diode.

After the second antenna round 24 violations were left, and the stage routed
the two nets named in them again (``global_route -start_incremental`` and
``-end_incremental`` around the removal of their wires): 60 violations after
its first iteration, 28 at the end, all Metal4 shorts of the same two nets
across the same two SRAMs. The stage took 12,633 s. Its report::

    cells added 196
    nets rerouted 3851
    antenna rounds 2
    drc 28
    antenna nets 0
    open nets 196

and its guard passed: the extraction of its result (the flow's, at the three
corners) against the routed database's:

=========================== ====================== ======================
mode, corner, check         before (ns, TNS)       after (ns, TNS)
=========================== ====================== ======================
func and bist, slow, setup  -1.743, -91.19         -1.603, -59.71
func, slow, hold            -0.251, -1.92          +0.041, 0
func, typical, hold         -0.161, -0.93          +0.044, 0
func, fast, hold            -0.111, -1.40          +0.008, 0
func, slow, recovery        +1.812                 +2.493
shift, slow, recovery       +0.657                 +1.277
=========================== ====================== ======================

Hold is met at every corner in the flow's extraction, but setup is not: the
repair's own figure, +0.015 ns on placement estimates of the nets it touched,
became -1.603 ns on the routed wires, the worst endpoints again gate lane 0's
and 1's ``fb`` registers. The worst path on the extracted result (OpenSTA on
the stage's slow SPEF, read after the run) runs from
``flight_gate[2][4]_reg`` to ``g_lane[0].u_lane.fb[3]_reg``, and two weak
drivers on long wires take 4.56 ns of it: the register's own ``Q``
(``sdfrbpq_1``, 8 loads, 324 fF, 2.04 ns slew, 1.66 ns) and ``_085823_``
(``nand3_1``, 1 load, 270 fF, 3.63 ns slew against the 2.5 ns limit, 2.90 ns).
Neither was repaired in the stage, whose own timing had the path at +0.015
ns. The same path on the routed database before the stage (its slow SPEF)
reads -1.707 ns with the same two drivers (320 fF and 261 fF, 3.52 ns slew at
``_085823_/Y``). ``_085823_`` sits at (2071.7, 1806.8) um and its one load
``_085824_`` at (2094.7, 1644.3) um, on either side of the SRAM that spans y
1682.1 to 1746.5 um and some 784 um in x: 186 um apart in x and y, but the
routed net (``_030471_`` in the routed DEF) goes round the SRAM's west end at
x 1,669 um and back, on Metal5 and Metal4. A trial session that loads the routed
database as the stage does shows the two views of that net: with the slow
SPEF read, ``_030471_`` has 258 fF of wire and ``_085823_/Y`` a 3.520 ns
slew; after ``estimate_parasitics -placement`` 43 fF and 0.634 ns; with the
SPEF read again, 258 fF and 3.520 ns. The stage times on the SPEF, but its
repairs ran with the placement estimates as the resizer's source and left
the pin as it was, though the stage's timing before them counted it among
150 electrical misses; the resizer's estimate of a net it visits follows the
placement and does not go round an SRAM. That explains the stage's gap on
this path (+0.015 ns in its own timing after repair, -1.603 ns extracted);
repairs on global-routing estimates (the stage now routes globally in full)
or on the extraction itself have not been tried.

The 196 open nets are the nets of the 196 new cells. None has a guide or a
wire. A trial session on the stage's result (``build/route9``
``8_eco_candidate.odb``) that touched all of them between
``global_route -start_incremental`` and ``-end_incremental`` gave none a
guide, and printed nothing: the incremental global router laid no route in
these sessions, which had not routed globally before. The nets with wires
were routed again by the detailed router on their old guides (the routed
database's); why it laid the two nets across their SRAMs, while their old
guides go round the SRAM's end, was not found. A full ``global_route`` in a
second trial session on the same database took 42 s and gave all 196 nets
guides, and the two nets guides that keep off the SRAMs. The stage now runs a
full global route before each detailed route (commit f67e5d6), and a routed
check after the stage fails on any net without a wire: on this result it
fails with 196 nets, on route-9's routed database it passes
(``flow/check_routed.tcl``). The stage's guard, which compares slack only,
had passed the result with its open nets.

This result is not used: with 196 open nets and 28 shorts it is no final
database. No sign-off run was made on it.

Sign-off on the routed database, before the clean-up stage
-----------------------------------------------------------

As on route-8, ``flow/final.tcl`` and ``flow/gds.py`` wrote a final database,
netlist and GDS from a copy of ``8_droute.odb`` in a folder of its own
(``build/r9pre``; fill of commit fa3cec6, 462 s), and sign-off ran there with
``-D flow=build/r9pre`` on four jobs (``--only`` every check of the layout,
logic and timing groups but the decks; LVS in a run of its own on one
thread, the DRC decks not run on this GDS). Results (seconds are the time
each check finished within the run):

=============== ========== ============================================================
check           result     figure
=============== ========== ============================================================
slack           open       setup -1.7429 ns func/bist slow (92 endpoints, TNS -91.19,
                           ``flight_gate[2][4]`` to gate lane 0's ``fb[11]``); hold -0.251
                           slow (30), -0.161 typical (19), -0.111 fast (51), all at
                           ``u_delay_line2`` ``A_DIN[58]`` from ``mem_wdata[58]``; shift
                           recovery passes (route-8: -0.681)
electrical      open       slow: 80 slew pins over (worst 4.392 ns at the register file's
                           ``u_cg_hold`` clock gate ``GATE`` input, limit 2.507), 26
                           capacitance (worst 383.4 fF at ``_058899_/Y``, limit 300;
                           ``u_bg_stats`` ``A_DOUT[14]`` 131.1 fF, limit 64); typical 5 and 9,
                           fast 2 and 4
clocks          open       clock slew 265.34 ps at typical on 64 of 16,197 clock pins
                           (limit 150), worst at ``g_header[13].header[5]_reg/CLK``; the
                           other 24 items pass
antenna         open       25 nets, worst ratio 342.74 on Metal3 at ``_079884_/A1``
routing         fail       4 of 6: the one Metal1 short the router left (VSS and
                           ``net37824`` at (2159.1, 1807.5) um)
size, structure, placement, equiv, crossings (10 of 10), grid (11 of 11),
parasitics, corners, macros, power, exceptions, constrained, sdc (34 of 34),
ir, gatesim (24 of 24), rtl (7 of 7)  pass
=============== ========== ============================================================

The checks' lines are in ``runs/route-9-signoff.txt``. The run's verdict line::

    SIGNOFF FAIL funchal (not signed off): 16 passed; failed: routing; open: antenna,
      slack, clocks, electrical; not run: lock, design, bench, coverage, mutants,
      frozen, drc, lvs, rebuilt, levels, goals, faults, record

LVS on that GDS (``--only lvs``, one thread) passed 25 of 26 items in 3,806
s; ``shorts`` found the one short that detailed routing left, and nothing
else, so the fill of commit fa3cec6 adds no short::

    fail shorts: 1 shorts: VSS [_058892_/VSS (405.84, 2190.51)] with net37824
      [_085832_/B1 (2158.32, 1808.73)]

Its figures: 77,153 cells after synthesis, 119,459 placed, utilisation
58.42%, 6,703,779 um of wire, power on the dense-stream workload 107.55 mW
(57.0 mW clock, 5.33 mW SRAMs, 4.31 mW pads), static drop 0.319% (3.83 mV),
clock slew 265.3 ps, port skew 0.714 ns.

Sign-off's setup and hold figures equal the flow's own checks on the same
database (the table above) to the picosecond, as on route-8. The clock slew
misses sit on gated register file header groups: the nine registers behind
``g_header[13]``'s clock gate lie from y 1,538 to 1,901 um, and the leaf
buffers that the tree stage placed for them sit at their northern end, so
that ``header[5]_reg`` is about 270 um of wire from its buffer. The tree
stage splits a leaf only when its registers span more than 300 um of half
perimeter; placing each header group's registers together, or splitting at
a smaller span, is the fix still to make. The clock path to that register at
the typical corner, timed by hand on the database with sign-off's typical
SPEF, shows where the slew comes from: the leaf buffer
``clkbuf_1_0__f_...g_header[13].header_clk`` (``buf_16``, at (2089, 1788) um)
drives five registers and 278 fF with a 37 ps edge at its output, and the
edge reaches ``header[5]_reg/CLK`` at 265 ps after 124 ps of wire. The five
registers themselves span only 145 um (43 by 102 um), so the split did not
touch them: the leaf buffer sits 250 um north of its registers. The tree
stage now moves every leaf buffer that lies more than 60 um from the centre
of its registers to that centre (commit 75027aa). A trial of the tree stage
with it on route-9's placed database (``build/ctst``, four threads) moved 364
leaf buffers, and its setup (-0.065 ns), hold on ``clk`` at fast (-0.660
ns) and SRAM leads came out as in route-9's own tree stage; its effect on
the routed clock slew is not measured yet.

The clean-up stage (above) was still routing when this was written; the
figures of its result are not in this record.

Supply pad vias
~~~~~~~~~~~~~~~

The ``Pad.kR`` and ``Pad.gR`` markers of route-8's DRC run come from ten
via arrays of 35 x 35 TopVia2 cuts, one under each core supply pad's bond
pad (centres at 105 or 3,025 um from the die edge), which pdngen adds when it
joins the top metals of the supply nets: the bond pad's pin covers every
metal. The kit's bond pad joins its own metals with its own vias (its GDS
holds 144 TopVia2 cuts, and vias on every lower cut layer), so the power grid
stage now takes those ten arrays out again (``flow/pdn.tcl``; on route-9's
scan database it found and removed exactly ten). With the ten arrays
removed from a copy of route-9's routed database (``build/r9pad``), sign-off's
``grid`` check passed 11 of 11 items (206 s): every supply pin is on its net,
and each net is in one piece and fed from outside. No GDS without them has
been through the DRC decks or LVS yet.

Not run on route-9: the DRC decks; sign-off on a final database.

Sign-off's ``rtl`` check on the globally routed database
--------------------------------------------------------

``signoff run signoff/funchal.toml --only rtl -D flow=build/r9gr -j 2``, with
``final.odb`` in that folder linked to ``7_groute.odb``, passed all seven of
its items in 990 s (an eighth item asked for the pending row of route-7's
failure to go). It is the first layout whose synthesis maps the RTL's arrays
to flops first (run rtl-1)::

    note: compared only with scan_en = 0
    note: not a full proof: 117 of 53948 compare points rest on 20000 random
          cycles (u_core.u_backend.u_gate_engine.g_lane[0].u_lane.u_p.product[16], ...)
    note: always X in the RTL's random cycles, so not compared there:
          u_core.u_record_group.u_record_merge2.u_record.u_macro/A_ADDR[3], ... and 10 more

In the same folder, ``--only crossings,structure,placement,macros`` passed:
crossings 10 of 10 (the SPI frame capture's entries included), structure 6 of
6, placement 3 of 3, macros 15 of 15. ``grid`` failed on 382,354 supply pins
on no net, since the final stage ties the cells added after the power grid;
``size``, ``sdc``, ``constrained`` and ``exceptions`` could not run on this
database (no ``build/flow/synth.v``, no routed net to extract).
